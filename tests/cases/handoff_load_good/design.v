module handoff_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;

  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L u1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(n2), .QN(n3));
  INVx1_ASAP7_75t_L u2 (.A(n3), .Y(q));
endmodule
