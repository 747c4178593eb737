module rob_top (
    input  wire        issue_valid,
    // reserved bits 79:57 are not carried
    // verilator lint_off UNUSEDSIGNAL
    input  wire [79:0] issue_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire        issue_ready,
    input  wire        done0_valid,
    input  wire        done1_valid,
    input  wire [23:0] done0_data,
    input  wire [23:0] done1_data,
    output wire        cmpl_valid,
    output wire [63:0] cmpl_data,
    input  wire        cmpl_ready,
    output wire        retire_valid,
    output wire [31:0] retire_data,
    input  wire        ring_in_strobe,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_strobe,
    output wire [15:0] ring_out_data,
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    // bits 34:32 feed the top chains inserted after synthesis
    // verilator lint_off UNUSEDSIGNAL
    input  wire [34:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [34:0] scan_out
);

    wire [7:0]   slice_clk;
    wire [7:0]   slice_reset_n;
    wire         top_reset_n;
    wire         ring_reset_n;
    wire         core_reset_ring_n;
    wire         ring_reset_core_n;
    wire         clock_force;
    wire [7:0]   slice_busy;
    wire [7:0]   slice_steer_hold;

    wire [7:0]   slice_issue_valid;
    wire [431:0] slice_issue_data;
    wire [7:0]   slice_issue_credit;
    wire [7:0]   slice_done0_valid;
    wire [167:0] slice_done0_data;
    wire [7:0]   slice_done1_valid;
    wire [167:0] slice_done1_data;
    wire [7:0]   slice_cmpl_valid;
    wire [7:0]   slice_cmpl_more;
    wire [423:0] slice_cmpl_data;
    wire [7:0]   slice_cmpl_grant;
    wire [7:0]   slice_notice_valid;
    wire [7:0]   slice_notice_more;
    wire [159:0] slice_notice_data;
    wire [7:0]   slice_notice_grant;
    wire [15:0]  slice_done_drop;
    wire [7:0]   slice_issue_drop;

    // clocks and resets
    assign slice_steer_hold = slice_issue_valid | slice_done0_valid | slice_done1_valid;

    rob_clock_ctrl u_clock_ctrl (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .ring_rst_n        (ring_rst_n),
        .scan_en           (scan_en),
        .clock_force       (clock_force),
        .slice_busy        (slice_busy),
        .slice_steer_hold  (slice_steer_hold),
        .slice_clk         (slice_clk),
        .slice_reset_n     (slice_reset_n),
        .top_reset_n       (top_reset_n),
        .ring_reset_n      (ring_reset_n),
        .core_reset_ring_n (core_reset_ring_n),
        .ring_reset_core_n (ring_reset_core_n)
    );

    // west ports
    rob_issue_steer u_issue_steer (
        .clk           (clk),
        .reset_n       (top_reset_n),
        .slice_reset_n (slice_reset_n),
        .scan_en       (scan_en),
        .issue_valid   (issue_valid),
        .issue_data    (issue_data[56:0]),
        .issue_ready   (issue_ready),
        .slice_credit  (slice_issue_credit),
        .slice_valid   (slice_issue_valid),
        .slice_data    (slice_issue_data)
    );

    rob_done_steer u_done_steer (
        .clk               (clk),
        .reset_n           (top_reset_n),
        .slice_reset_n     (slice_reset_n),
        .scan_en           (scan_en),
        .done0_valid       (done0_valid),
        .done0_data        (done0_data),
        .done1_valid       (done1_valid),
        .done1_data        (done1_data),
        .slice_done0_valid (slice_done0_valid),
        .slice_done0_data  (slice_done0_data),
        .slice_done1_valid (slice_done1_valid),
        .slice_done1_data  (slice_done1_data)
    );

    // east ports
    rob_cmpl_merge u_cmpl_merge (
        .clk         (clk),
        .reset_n     (top_reset_n),
        .scan_en     (scan_en),
        .slice_valid (slice_cmpl_valid),
        .slice_more  (slice_cmpl_more),
        .slice_data  (slice_cmpl_data),
        .slice_grant (slice_cmpl_grant),
        .cmpl_valid  (cmpl_valid),
        .cmpl_data   (cmpl_data),
        .cmpl_ready  (cmpl_ready)
    );

    rob_notice_merge u_notice_merge (
        .clk          (clk),
        .reset_n      (top_reset_n),
        .scan_en      (scan_en),
        .slice_valid  (slice_notice_valid),
        .slice_more   (slice_notice_more),
        .slice_data   (slice_notice_data),
        .slice_grant  (slice_notice_grant),
        .retire_valid (retire_valid),
        .retire_data  (retire_data)
    );

    // register ring
    rob_regs u_regs (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .core_reset_n      (top_reset_n),
        .ring_reset_n      (ring_reset_n),
        .core_reset_ring_n (core_reset_ring_n),
        .ring_reset_core_n (ring_reset_core_n),
        .scan_en           (scan_en),
        .ring_in_strobe    (ring_in_strobe),
        .ring_in_data      (ring_in_data),
        .ring_out_strobe   (ring_out_strobe),
        .ring_out_data     (ring_out_data),
        .slice_done_drop   (slice_done_drop),
        .slice_issue_drop  (slice_issue_drop),
        .clock_force       (clock_force)
    );

    // slices
    rob_slice u_slice_0 (
        .clk          (slice_clk[0]),
        .rst_n        (slice_reset_n[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:0]),
        .scan_out     (scan_out[3:0]),
        .issue_valid  (slice_issue_valid[0]),
        .issue_data   (slice_issue_data[53:0]),
        .issue_credit (slice_issue_credit[0]),
        .done0_valid  (slice_done0_valid[0]),
        .done0_data   (slice_done0_data[20:0]),
        .done1_valid  (slice_done1_valid[0]),
        .done1_data   (slice_done1_data[20:0]),
        .cmpl_valid   (slice_cmpl_valid[0]),
        .cmpl_more    (slice_cmpl_more[0]),
        .cmpl_data    (slice_cmpl_data[52:0]),
        .cmpl_grant   (slice_cmpl_grant[0]),
        .notice_valid (slice_notice_valid[0]),
        .notice_more  (slice_notice_more[0]),
        .notice_data  (slice_notice_data[19:0]),
        .notice_grant (slice_notice_grant[0]),
        .done_drop    (slice_done_drop[1:0]),
        .issue_drop   (slice_issue_drop[0]),
        .busy         (slice_busy[0])
    );

    rob_slice u_slice_1 (
        .clk          (slice_clk[1]),
        .rst_n        (slice_reset_n[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:4]),
        .scan_out     (scan_out[7:4]),
        .issue_valid  (slice_issue_valid[1]),
        .issue_data   (slice_issue_data[107:54]),
        .issue_credit (slice_issue_credit[1]),
        .done0_valid  (slice_done0_valid[1]),
        .done0_data   (slice_done0_data[41:21]),
        .done1_valid  (slice_done1_valid[1]),
        .done1_data   (slice_done1_data[41:21]),
        .cmpl_valid   (slice_cmpl_valid[1]),
        .cmpl_more    (slice_cmpl_more[1]),
        .cmpl_data    (slice_cmpl_data[105:53]),
        .cmpl_grant   (slice_cmpl_grant[1]),
        .notice_valid (slice_notice_valid[1]),
        .notice_more  (slice_notice_more[1]),
        .notice_data  (slice_notice_data[39:20]),
        .notice_grant (slice_notice_grant[1]),
        .done_drop    (slice_done_drop[3:2]),
        .issue_drop   (slice_issue_drop[1]),
        .busy         (slice_busy[1])
    );

    rob_slice u_slice_2 (
        .clk          (slice_clk[2]),
        .rst_n        (slice_reset_n[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:8]),
        .scan_out     (scan_out[11:8]),
        .issue_valid  (slice_issue_valid[2]),
        .issue_data   (slice_issue_data[161:108]),
        .issue_credit (slice_issue_credit[2]),
        .done0_valid  (slice_done0_valid[2]),
        .done0_data   (slice_done0_data[62:42]),
        .done1_valid  (slice_done1_valid[2]),
        .done1_data   (slice_done1_data[62:42]),
        .cmpl_valid   (slice_cmpl_valid[2]),
        .cmpl_more    (slice_cmpl_more[2]),
        .cmpl_data    (slice_cmpl_data[158:106]),
        .cmpl_grant   (slice_cmpl_grant[2]),
        .notice_valid (slice_notice_valid[2]),
        .notice_more  (slice_notice_more[2]),
        .notice_data  (slice_notice_data[59:40]),
        .notice_grant (slice_notice_grant[2]),
        .done_drop    (slice_done_drop[5:4]),
        .issue_drop   (slice_issue_drop[2]),
        .busy         (slice_busy[2])
    );

    rob_slice u_slice_3 (
        .clk          (slice_clk[3]),
        .rst_n        (slice_reset_n[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:12]),
        .scan_out     (scan_out[15:12]),
        .issue_valid  (slice_issue_valid[3]),
        .issue_data   (slice_issue_data[215:162]),
        .issue_credit (slice_issue_credit[3]),
        .done0_valid  (slice_done0_valid[3]),
        .done0_data   (slice_done0_data[83:63]),
        .done1_valid  (slice_done1_valid[3]),
        .done1_data   (slice_done1_data[83:63]),
        .cmpl_valid   (slice_cmpl_valid[3]),
        .cmpl_more    (slice_cmpl_more[3]),
        .cmpl_data    (slice_cmpl_data[211:159]),
        .cmpl_grant   (slice_cmpl_grant[3]),
        .notice_valid (slice_notice_valid[3]),
        .notice_more  (slice_notice_more[3]),
        .notice_data  (slice_notice_data[79:60]),
        .notice_grant (slice_notice_grant[3]),
        .done_drop    (slice_done_drop[7:6]),
        .issue_drop   (slice_issue_drop[3]),
        .busy         (slice_busy[3])
    );

    rob_slice u_slice_4 (
        .clk          (slice_clk[4]),
        .rst_n        (slice_reset_n[4]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[19:16]),
        .scan_out     (scan_out[19:16]),
        .issue_valid  (slice_issue_valid[4]),
        .issue_data   (slice_issue_data[269:216]),
        .issue_credit (slice_issue_credit[4]),
        .done0_valid  (slice_done0_valid[4]),
        .done0_data   (slice_done0_data[104:84]),
        .done1_valid  (slice_done1_valid[4]),
        .done1_data   (slice_done1_data[104:84]),
        .cmpl_valid   (slice_cmpl_valid[4]),
        .cmpl_more    (slice_cmpl_more[4]),
        .cmpl_data    (slice_cmpl_data[264:212]),
        .cmpl_grant   (slice_cmpl_grant[4]),
        .notice_valid (slice_notice_valid[4]),
        .notice_more  (slice_notice_more[4]),
        .notice_data  (slice_notice_data[99:80]),
        .notice_grant (slice_notice_grant[4]),
        .done_drop    (slice_done_drop[9:8]),
        .issue_drop   (slice_issue_drop[4]),
        .busy         (slice_busy[4])
    );

    rob_slice u_slice_5 (
        .clk          (slice_clk[5]),
        .rst_n        (slice_reset_n[5]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:20]),
        .scan_out     (scan_out[23:20]),
        .issue_valid  (slice_issue_valid[5]),
        .issue_data   (slice_issue_data[323:270]),
        .issue_credit (slice_issue_credit[5]),
        .done0_valid  (slice_done0_valid[5]),
        .done0_data   (slice_done0_data[125:105]),
        .done1_valid  (slice_done1_valid[5]),
        .done1_data   (slice_done1_data[125:105]),
        .cmpl_valid   (slice_cmpl_valid[5]),
        .cmpl_more    (slice_cmpl_more[5]),
        .cmpl_data    (slice_cmpl_data[317:265]),
        .cmpl_grant   (slice_cmpl_grant[5]),
        .notice_valid (slice_notice_valid[5]),
        .notice_more  (slice_notice_more[5]),
        .notice_data  (slice_notice_data[119:100]),
        .notice_grant (slice_notice_grant[5]),
        .done_drop    (slice_done_drop[11:10]),
        .issue_drop   (slice_issue_drop[5]),
        .busy         (slice_busy[5])
    );

    rob_slice u_slice_6 (
        .clk          (slice_clk[6]),
        .rst_n        (slice_reset_n[6]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[27:24]),
        .scan_out     (scan_out[27:24]),
        .issue_valid  (slice_issue_valid[6]),
        .issue_data   (slice_issue_data[377:324]),
        .issue_credit (slice_issue_credit[6]),
        .done0_valid  (slice_done0_valid[6]),
        .done0_data   (slice_done0_data[146:126]),
        .done1_valid  (slice_done1_valid[6]),
        .done1_data   (slice_done1_data[146:126]),
        .cmpl_valid   (slice_cmpl_valid[6]),
        .cmpl_more    (slice_cmpl_more[6]),
        .cmpl_data    (slice_cmpl_data[370:318]),
        .cmpl_grant   (slice_cmpl_grant[6]),
        .notice_valid (slice_notice_valid[6]),
        .notice_more  (slice_notice_more[6]),
        .notice_data  (slice_notice_data[139:120]),
        .notice_grant (slice_notice_grant[6]),
        .done_drop    (slice_done_drop[13:12]),
        .issue_drop   (slice_issue_drop[6]),
        .busy         (slice_busy[6])
    );

    rob_slice u_slice_7 (
        .clk          (slice_clk[7]),
        .rst_n        (slice_reset_n[7]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[31:28]),
        .scan_out     (scan_out[31:28]),
        .issue_valid  (slice_issue_valid[7]),
        .issue_data   (slice_issue_data[431:378]),
        .issue_credit (slice_issue_credit[7]),
        .done0_valid  (slice_done0_valid[7]),
        .done0_data   (slice_done0_data[167:147]),
        .done1_valid  (slice_done1_valid[7]),
        .done1_data   (slice_done1_data[167:147]),
        .cmpl_valid   (slice_cmpl_valid[7]),
        .cmpl_more    (slice_cmpl_more[7]),
        .cmpl_data    (slice_cmpl_data[423:371]),
        .cmpl_grant   (slice_cmpl_grant[7]),
        .notice_valid (slice_notice_valid[7]),
        .notice_more  (slice_notice_more[7]),
        .notice_data  (slice_notice_data[159:140]),
        .notice_grant (slice_notice_grant[7]),
        .done_drop    (slice_done_drop[15:14]),
        .issue_drop   (slice_issue_drop[7]),
        .busy         (slice_busy[7])
    );

    // top chains are stitched after synthesis
    assign scan_out[34:32] = 3'd0;

endmodule
