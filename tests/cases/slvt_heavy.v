module parity (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire ab;

  XOR2x1_ASAP7_75t_SL xor_0 (.A(a), .B(b), .Y(ab));
  XOR2x1_ASAP7_75t_R xor_1 (.A(ab), .B(c), .Y(y));
endmodule
