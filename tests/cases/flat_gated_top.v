// eight slices, each with one flop behind a clock gate, scan_en from a port and one top buffer on a data input
module rob_top (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input [7:0] d;
  output [7:0] q;
  wire clk_root;
  wire data;

  BUFx4_ASAP7_75t_R u_clk_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R u_data (.A(d[0]), .Y(data));
  rob_slice u_slice_0 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(data), .q(q[0]));
  rob_slice u_slice_1 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(d[1]), .q(q[1]));
  rob_slice u_slice_2 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(d[2]), .q(q[2]));
  rob_slice u_slice_3 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(d[3]), .q(q[3]));
  rob_slice u_slice_4 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(d[4]), .q(q[4]));
  rob_slice u_slice_5 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(d[5]), .q(q[5]));
  rob_slice u_slice_6 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(d[6]), .q(q[6]));
  rob_slice u_slice_7 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(d[7]), .q(q[7]));
endmodule
