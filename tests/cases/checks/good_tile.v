// ============================================================================
// good_tile.v: small netlist that passes the cell checks
// ============================================================================

module stage (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;

  INVx2_ASAP7_75t_R u_inv (.A(d), .Y(n1));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(q));
endmodule

module good_tile (clk, d, q, \bus[0] );
  input clk;
  input d;
  output q;
  output \bus[0] ;
  wire n2, n3;
  wire [63:0] rd;

  /* two stages and one SLVT buffer */
  stage u_first (.clk(clk), .d(d), .q(n2));
  stage u_second (.clk(clk), .d(n2), .q(n3));
  BUFx2_ASAP7_75t_SL u_buf (.A(n3), .Y(q));
  NAND2xp5_ASAP7_75t_L \u_nand[0] (.A(n3), .B(d), .Y(\bus[0] ));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x64 u_ram (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(8'h00),
                        .wd_in({64{1'b0}}), .rd_out(rd));
  assign rd[0] = 1'b0;
endmodule
