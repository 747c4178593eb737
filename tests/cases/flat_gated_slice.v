// one flop clocked through a clock gate whose SE is scan_en
module rob_slice (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;
  wire gated_clk;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(gated_clk), .D(d), .QN(q));
endmodule
