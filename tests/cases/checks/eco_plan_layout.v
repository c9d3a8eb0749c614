module top (clk, a, b);
  input clk;
  input a;
  input b;
  wire m1;
  wire m2;
  wire m3;
  wire q1;
  wire q2;
  wire q3;
  DFFHQNx1_ASAP7_75t_L r1 (.QN(q1), .CLK(clk), .D(a));
  DFFHQNx1_ASAP7_75t_L r2 (.QN(q2), .CLK(clk), .D(b));
  NAND2xp5_ASAP7_75t_L g1 (.Y(m1), .A(q1), .B(q2));
  INVx1_ASAP7_75t_L g2 (.Y(m2), .A(m1));
  OR2x2_ASAP7_75t_L g3 (.Y(m3), .A(q1), .B(q2));
  DFFHQNx1_ASAP7_75t_L r3 (.QN(q3), .CLK(clk), .D(m2));
endmodule
