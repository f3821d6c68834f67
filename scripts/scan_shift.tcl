# ============================================================================
# scan_shift.tcl: gate netlist of a placed level from its DEF
# ============================================================================

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Physical-only cells carry no signal and are written as empty instances
write_verilog $::env(NETLIST_FILE)
