// eight slices and two top registers, every level with a buffered clock
module rob_top (clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  wire clk_root;
  wire [13:0] delay_clk;
  wire [10:0] chain;

  assign chain[0] = scan_in;
  assign scan_out = chain[10];

  BUFx4_ASAP7_75t_R u_clk_root (.A(clk), .Y(clk_root));
  rob_slice u_slice_0 (.clk(clk_root), .scan_in(chain[0]), .scan_out(chain[1]));
  rob_slice u_slice_1 (.clk(clk_root), .scan_in(chain[1]), .scan_out(chain[2]));
  rob_slice u_slice_2 (.clk(clk_root), .scan_in(chain[2]), .scan_out(chain[3]));
  rob_slice u_slice_3 (.clk(clk_root), .scan_in(chain[3]), .scan_out(chain[4]));
  rob_slice u_slice_4 (.clk(clk_root), .scan_in(chain[4]), .scan_out(chain[5]));
  rob_slice u_slice_5 (.clk(clk_root), .scan_in(chain[5]), .scan_out(chain[6]));
  rob_slice u_slice_6 (.clk(clk_root), .scan_in(chain[6]), .scan_out(chain[7]));
  rob_slice u_slice_7 (.clk(clk_root), .scan_in(chain[7]), .scan_out(chain[8]));

  // top registers at the slices' register arrival
  BUFx4_ASAP7_75t_R u_register_root (.A(clk_root), .Y(delay_clk[0]));
  BUFx2_ASAP7_75t_R u_delay_0 (.A(delay_clk[0]), .Y(delay_clk[1]));
  BUFx2_ASAP7_75t_R u_delay_1 (.A(delay_clk[1]), .Y(delay_clk[2]));
  BUFx2_ASAP7_75t_R u_delay_2 (.A(delay_clk[2]), .Y(delay_clk[3]));
  BUFx2_ASAP7_75t_R u_delay_3 (.A(delay_clk[3]), .Y(delay_clk[4]));
  BUFx2_ASAP7_75t_R u_delay_4 (.A(delay_clk[4]), .Y(delay_clk[5]));
  BUFx2_ASAP7_75t_R u_delay_5 (.A(delay_clk[5]), .Y(delay_clk[6]));
  BUFx2_ASAP7_75t_R u_delay_6 (.A(delay_clk[6]), .Y(delay_clk[7]));
  BUFx2_ASAP7_75t_R u_delay_7 (.A(delay_clk[7]), .Y(delay_clk[8]));
  BUFx2_ASAP7_75t_R u_delay_8 (.A(delay_clk[8]), .Y(delay_clk[9]));
  BUFx2_ASAP7_75t_R u_delay_9 (.A(delay_clk[9]), .Y(delay_clk[10]));
  BUFx2_ASAP7_75t_R u_delay_10 (.A(delay_clk[10]), .Y(delay_clk[11]));
  BUFx2_ASAP7_75t_R u_delay_11 (.A(delay_clk[11]), .Y(delay_clk[12]));
  BUFx2_ASAP7_75t_R u_delay_12 (.A(delay_clk[12]), .Y(delay_clk[13]));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(delay_clk[13]), .D(chain[8]), .QN(chain[9]));
  DFFHQNx1_ASAP7_75t_R u_flop_1 (.CLK(delay_clk[13]), .D(chain[9]), .QN(chain[10]));
endmodule
