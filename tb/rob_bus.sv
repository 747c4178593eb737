`timescale 1ns/1ps

interface rob_bus;
  logic        clk;
  logic        clk_stop = 0;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        issue_valid;
  logic [79:0] issue_data;
  logic        issue_ready;
  logic        done0_valid;
  logic        done1_valid;
  logic [23:0] done0_data;
  logic [23:0] done1_data;
  logic        cmpl_valid;
  logic [63:0] cmpl_data;
  logic        cmpl_ready;
  logic        retire_valid;
  logic [31:0] retire_data;
  logic        ring_in_strobe;
  logic [15:0] ring_in_data;
  logic        ring_out_strobe;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic [34:0] scan_in;
  logic [34:0] scan_out;
endinterface
