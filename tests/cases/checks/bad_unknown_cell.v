// ============================================================================
// bad_unknown_cell.v: netlist with an unmapped generic flop
// ============================================================================

module bad_unknown_cell (clk, d, q);
  input clk, d;
  output q;

  \$_DFF_P_ u_flop (.C(clk), .D(d), .Q(q));
endmodule
