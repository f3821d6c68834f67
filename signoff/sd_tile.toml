# ============================================================================
# sd_tile.toml: sign-off configuration of the detector tile
# ============================================================================

include = "signoff/sd_tile.limits.toml"
design  = "designs/sd_tile.json"

[files]
synth = "build/sd_tile/1_synth.v"
def   = "build/sd_tile/6_final.def"
gds   = "build/sd_tile/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sd_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sd_tile.sdc"]

# Macros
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

# Tile port budgets, from the top's bus stages (specification section 8)
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
