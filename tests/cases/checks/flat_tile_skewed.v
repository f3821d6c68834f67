// ============================================================================
// flat_tile_skewed.v: small tile with a long clock buffer chain
// ============================================================================

module sd_tile (core_clk, in_valid, out_valid);
  input core_clk;
  input in_valid;
  output out_valid;
  wire [5:0] clk_stage;
  wire n1;
  wire n2;

  HB4xp67_ASAP7_75t_R u_clock_delay_0 (.A(core_clk), .Y(clk_stage[0]));
  HB4xp67_ASAP7_75t_R u_clock_delay_1 (.A(clk_stage[0]), .Y(clk_stage[1]));
  HB4xp67_ASAP7_75t_R u_clock_delay_2 (.A(clk_stage[1]), .Y(clk_stage[2]));
  HB4xp67_ASAP7_75t_R u_clock_delay_3 (.A(clk_stage[2]), .Y(clk_stage[3]));
  HB4xp67_ASAP7_75t_R u_clock_delay_4 (.A(clk_stage[3]), .Y(clk_stage[4]));
  HB4xp67_ASAP7_75t_R u_clock_delay_5 (.A(clk_stage[4]), .Y(clk_stage[5]));
  SDFHx1_ASAP7_75t_R u_in_reg (.CLK(clk_stage[5]), .D(in_valid), .SE(1'b0), .SI(1'b0), .QN(n1));
  INVx2_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R u_out_reg (.CLK(clk_stage[5]), .D(n2), .SE(1'b0), .SI(1'b0), .QN(out_valid));
endmodule
