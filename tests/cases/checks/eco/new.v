// new.v: patched netlist of the cone-matching self-test
module sample(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire q1;
  wire q2;
  wire q3;
  AND2x2_ASAP7_75t_R g1 (
    .A(a),
    .B(b),
    .Y(n1)
  );
  OR2x2_ASAP7_75t_R g2 (
    .A(n1),
    .B(c),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(q2)
  );
  DFFHQNx1_ASAP7_75t_R \r3$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q3)
  );
  INVx1_ASAP7_75t_R g3 (
    .A(q2),
    .Y(y)
  );
endmodule
