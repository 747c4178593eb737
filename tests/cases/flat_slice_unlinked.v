// rob_slice whose busy flop is of a cell that no library holds
module rob_slice (busy, clk, cmpl_grant, cmpl_more, cmpl_valid, done0_valid, done1_valid, issue_credit,
    issue_drop, issue_valid, notice_grant, notice_more, notice_valid, rst_n, scan_en, cmpl_data, done0_data,
    done1_data, done_drop, issue_data, notice_data, scan_in, scan_out);
  output busy;
  input clk;
  input cmpl_grant;
  output cmpl_more;
  output cmpl_valid;
  input done0_valid;
  input done1_valid;
  output issue_credit;
  output issue_drop;
  input issue_valid;
  input notice_grant;
  output notice_more;
  output notice_valid;
  input rst_n;
  input scan_en;
  output [52:0] cmpl_data;
  input [20:0] done0_data;
  input [20:0] done1_data;
  output [1:0] done_drop;
  input [53:0] issue_data;
  output [19:0] notice_data;
  input [3:0] scan_in;
  output [3:0] scan_out;

  DFFHQNx9_ASAP7_75t_R busy_reg (.CLK(clk), .D(issue_valid), .QN(busy));
endmodule
