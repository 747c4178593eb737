module parity (a, b, c, clk, q);
  input a;
  input b;
  input c;
  input clk;
  output q;
  wire ab;
  wire y;

  XOR2x1_ASAP7_75t_L xor_0 (.A(a), .B(b), .Y(ab));
  XOR2x1_ASAP7_75t_R xor_1 (.A(ab), .B(c), .Y(y));
  DFFHQNx1_ASAP7_75t_R \state_q[0]  (.CLK(clk), .D(y), .QN(q));
endmodule
