// ============================================================================
// flat_top.v: small top netlist with eight tiles for the flat timing test
// ============================================================================

module sd_top (core_clk, qr_valid, llr_valid);
  input core_clk;
  input qr_valid;
  output llr_valid;
  wire clk_leaf;
  wire [8:0] chain;

  BUFx4_ASAP7_75t_R u_clock_buf (.A(core_clk), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_R u_qr_reg (.CLK(clk_leaf), .D(qr_valid), .SE(1'b0), .SI(1'b0), .QN(chain[0]));
  sd_tile u_tile_0 (.core_clk(core_clk), .in_valid(chain[0]), .out_valid(chain[1]));
  sd_tile u_tile_1 (.core_clk(core_clk), .in_valid(chain[1]), .out_valid(chain[2]));
  sd_tile u_tile_2 (.core_clk(core_clk), .in_valid(chain[2]), .out_valid(chain[3]));
  sd_tile u_tile_3 (.core_clk(core_clk), .in_valid(chain[3]), .out_valid(chain[4]));
  sd_tile u_tile_4 (.core_clk(core_clk), .in_valid(chain[4]), .out_valid(chain[5]));
  sd_tile u_tile_5 (.core_clk(core_clk), .in_valid(chain[5]), .out_valid(chain[6]));
  sd_tile u_tile_6 (.core_clk(core_clk), .in_valid(chain[6]), .out_valid(chain[7]));
  sd_tile u_tile_7 (.core_clk(core_clk), .in_valid(chain[7]), .out_valid(chain[8]));
  SDFHx1_ASAP7_75t_R u_llr_reg (.CLK(clk_leaf), .D(chain[8]), .SE(1'b0), .SI(1'b0), .QN(llr_valid));
endmodule
