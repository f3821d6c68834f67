// ============================================================================
// hold_buffers.v: flat netlist with hold buffers of each end
// ============================================================================

module hold_buffers (clk, d, q, y);
  input clk;
  input d;
  output q;
  output y;
  wire n1, n2, n3, n4, n5, n6;

  /* two in a row to the scan input, one to the data input, one into logic */
  HB1xp67_ASAP7_75t_R hold1 (.A(d), .Y(n1));
  HB1xp67_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .SE(1'b0), .SI(n2), .QN(n3));
  HB1xp67_ASAP7_75t_R hold3 (.A(n3), .Y(n4));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(n4), .SE(1'b0), .SI(1'b0), .QN(q));
  HB1xp67_ASAP7_75t_R hold4 (.A(n3), .Y(n5));
  INVx2_ASAP7_75t_R u_inv (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R u_buf (.A(n6), .Y(y));
endmodule
