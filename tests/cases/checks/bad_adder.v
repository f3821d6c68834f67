// ============================================================================
// bad_adder.v: netlist with one full-adder instance
// ============================================================================

module bad_adder (a, b, ci, s, co);
  input a, b, ci;
  output s, co;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(s));
  FAx1_ASAP7_75t_R u_add (.A(a), .B(b), .CI(ci), .SN(s), .CON(co));
endmodule
