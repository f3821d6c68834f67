# ============================================================================
# sd_tile_si.toml: sign-off of the tile after its crosstalk ECO
# ============================================================================

include = "signoff/sd_tile.limits.toml"
design  = "designs/sd_tile.json"

# The tile's synthesis, and the crosstalk ECO's routed tile
[files]
synth = "build/sd_tile/1_synth.v"
def   = "build/sd_tile_si/6_final.def"
gds   = "build/sd_tile_si/6_final.gds"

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

# ECO start: release 1.1's routed tile as make rebuilds it
[frozen]
start  = "build/sd_tile/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the ECO only resizes the port stages that the crosstalk bound finds slow and reroutes their nets on M2 to M5 (flow/sd_tile_si/si_eco.tcl, specification section 8.1)"

# ECO targets on the frozen figures (specification, section 8.1)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 27

[[goal]]
figure = "cells_moved"
max    = 27

[[goal]]
figure = "nets_rerouted"
