# ============================================================================
# sd_top.toml: sign-off configuration of the detector top level
# ============================================================================

include = "signoff/sd_top.limits.toml"
design  = "designs/sd_top.json"
patience = 4

[files]
synth = "build/sd_top/1_synth.v"
def   = "build/sd_top/6_final.def"
gds   = "build/sd_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sd_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sd_top.sdc"]

# Hardened tile and memories
[[macro]]
name = "sd_tile"
lef  = "build/sd_tile/views/sd_tile.lef"
gds  = "build/sd_tile/6_final.gds"
lib  = { slow = "build/sd_tile/views/sd_tile_slow.lib", typical = "build/sd_tile/views/sd_tile_typical.lib", fast = "build/sd_tile/views/sd_tile_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# Scan, reset and clock ports, held to the tightest stream budget
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
