# ============================================================================
# flat_top.sdc: constraints of the small top for the flat timing test
# ============================================================================

# Times in ps, as in the ASAP7 Liberty files
create_clock -name core_clk -period 943 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_input_delay 424 -clock core_clk [get_ports qr_valid]
set_output_delay 377 -clock core_clk [get_ports llr_valid]
