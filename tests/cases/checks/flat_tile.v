// ============================================================================
// flat_tile.v: small tile netlist for the flat timing test
// ============================================================================

module sd_tile (core_clk, in_valid, out_valid);
  input core_clk;
  input in_valid;
  output out_valid;
  wire clk_leaf;
  wire n1;
  wire n2;

  BUFx4_ASAP7_75t_R u_clock_buf (.A(core_clk), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_R u_in_reg (.CLK(clk_leaf), .D(in_valid), .SE(1'b0), .SI(1'b0), .QN(n1));
  INVx2_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R u_out_reg (.CLK(clk_leaf), .D(n2), .SE(1'b0), .SI(1'b0), .QN(out_valid));
endmodule
