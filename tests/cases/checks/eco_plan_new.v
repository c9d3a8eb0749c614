module top (clk, a, b);
  input clk;
  input a;
  input b;
  wire n1;
  wire q1;
  wire q2;
  wire q3;
  DFFHQNx1_ASAP7_75t_L r1 (.QN(q1), .CLK(clk), .D(a));
  DFFHQNx1_ASAP7_75t_L r2 (.QN(q2), .CLK(clk), .D(b));
  AND2x2_ASAP7_75t_L g1 (.Y(n1), .A(q1), .B(q2));
  DFFHQNx1_ASAP7_75t_L r3 (.QN(q3), .CLK(clk), .D(n1));
endmodule
