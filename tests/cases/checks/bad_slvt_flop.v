// ============================================================================
// bad_slvt_flop.v: netlist with one SLVT scan flop
// ============================================================================

module bad_slvt_flop (clk, d, q);
  input clk, d;
  output q;
  wire n1, n2, n3;

  INVx1_ASAP7_75t_R u_inv1 (.A(d), .Y(n1));
  INVx1_ASAP7_75t_R u_inv2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inv3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv4 (.A(n3), .Y(q));
  SDFHx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n3), .SE(1'b0), .SI(1'b0), .QN());
endmodule
