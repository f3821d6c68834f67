// ============================================================================
// bad_slvt_share.v: netlist with half of its cells SLVT
// ============================================================================

module bad_slvt_share (a, y);
  input a;
  output y;
  wire n1, n2, n3;

  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_inv3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv4 (.A(n3), .Y(y));
endmodule
