// ============================================================================
// bad_unparsed.v: netlist with a behavioural statement
// ============================================================================

module bad_unparsed (clk, d, q);
  input clk, d;
  output reg q;

  INVx1_ASAP7_75t_R u_inv (.A(d), .Y());
  always @(posedge clk) q <= d;
endmodule
