# ============================================================================
# sd_top_si.toml: sign-off of the top after its crosstalk ECO
# ============================================================================

include = "signoff/sd_top.limits.toml"
design  = "designs/sd_top_rev2.json"
patience = 4

# Revision 2's resynthesised RTL, and the crosstalk ECO's routed top
[files]
synth = "build/sd_top_rev2/1_synth.v"
def   = "build/sd_top_si/6_final.def"
gds   = "build/sd_top_si/6_final.gds"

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

# Outputs and inputs that the interface fixes
[[allow]]
what   = "constant_output"
names  = ["ahb_readyout", "ahb_resp", "llr_data[120]", "llr_data[121]", "llr_data[122]", "llr_data[123]", "llr_data[124]", "llr_data[125]", "llr_data[126]", "llr_data[127]"]
reason = "the register file has zero wait states and answers OKAY to every transfer, and LLR bits 127:120 are zero by the interface"

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "no register field lies above bit 16, and SEQ and NONSEQ transfers are served alike"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_receiver.configured", "u_config_receiver.request_seen", "u_config_sender.config_request", "u_reset_control.core_reset_n", "u_status_receiver.status_request", "u_status_sender.request_seen"]
reason = "toggle requests and acknowledges of the two handshakes and the reset-done and configured levels, each through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_control.u_reset_sync.sync_stage1"]
modes  = ["func"]
reason = "the core reset is asynchronous at its pin and synchronised before use"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sender.config_hold"]
to     = ["u_config_receiver.config_word"]
reason = "configuration held stable from the request toggle until its acknowledge, and taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_sender.snapshot"]
to     = ["u_status_receiver.drops", "u_status_receiver.idle", "u_status_receiver.vectors"]
reason = "status snapshot held stable from the acknowledge toggle until the next request, and taken on the synchronised acknowledge"

# ECO start: revision 2's routed top as make rebuilds it
[frozen]
start  = "build/sd_top_rev2/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the ECO only resizes drivers of failing stages and reroutes nets under a wider-spacing rule (flow/sd_top_si/si_eco.tcl, specification section 8.1)"

# ECO targets on the frozen figures (specification, section 8.1)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 406

[[goal]]
figure = "cells_moved"
max    = 400

[[goal]]
figure = "nets_rerouted"
