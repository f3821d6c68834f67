# ============================================================================
# flat_top_fast.sdc: small top clocked far above its speed
# ============================================================================

# Times in ps, as in the ASAP7 Liberty files
create_clock -name core_clk -period 60 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_input_delay 10 -clock core_clk [get_ports qr_valid]
set_output_delay 10 -clock core_clk [get_ports llr_valid]
