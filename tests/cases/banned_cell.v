module adder_bit (a, b, c, s, co, clk, q);
  input a;
  input b;
  input c;
  input clk;
  output s;
  output co;
  output q;
  wire sn;
  wire con;

  FAx1_ASAP7_75t_R sum_0 (.A(a), .B(b), .CI(c), .SN(sn), .CON(con));
  INVx1_ASAP7_75t_R sum_inv (.A(sn), .Y(s));
  INVx1_ASAP7_75t_R carry_inv (.A(con), .Y(co));
  DFFHQNx1_ASAP7_75t_R \state_q[0]  (.CLK(clk), .D(s), .QN(q));
endmodule
