`timescale 1ns/100fs

module reset_xcheck_tb;

    localparam CLK_PERIOD = 1.111;
    localparam RING_PERIOD = 5.0;
    localparam RESET_CLK_CYCLES = 16;
    localparam RESET_RING_CYCLES = 5;
    localparam DROP_CYCLES = 5;
    localparam READY_CYCLES = 12;
    localparam RUN_CYCLES = 400;
    localparam SLICES = 8;

    // the minimum low time of both resets
    localparam RESET_TIME = RESET_CLK_CYCLES * CLK_PERIOD > RESET_RING_CYCLES * RING_PERIOD
                          ? RESET_CLK_CYCLES * CLK_PERIOD : RESET_RING_CYCLES * RING_PERIOD;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg checking = 1'b0;

    wire        issue_ready;
    wire        cmpl_valid;
    wire [63:0] cmpl_data;
    wire        retire_valid;
    wire [31:0] retire_data;
    wire        ring_out_strobe;
    wire [15:0] ring_out_data;
    wire [34:0] scan_out;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    rob_top dut (
        .issue_valid     (1'b0),
        .issue_data      (80'd0),
        .issue_ready     (issue_ready),
        .done0_valid     (1'b0),
        .done1_valid     (1'b0),
        .done0_data      (24'd0),
        .done1_data      (24'd0),
        .cmpl_valid      (cmpl_valid),
        .cmpl_data       (cmpl_data),
        .cmpl_ready      (1'b1),
        .retire_valid    (retire_valid),
        .retire_data     (retire_data),
        .ring_in_strobe  (1'b0),
        .ring_in_data    (16'd0),
        .ring_out_strobe (ring_out_strobe),
        .ring_out_data   (ring_out_data),
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (1'b0),
        .scan_in         (35'd0),
        .scan_out        (scan_out)
    );

    // slice ports, as seen from the top
    wire [SLICES-1:0] slice_issue_valid  = {dut.u_slice_7.issue_valid, dut.u_slice_6.issue_valid,
        dut.u_slice_5.issue_valid, dut.u_slice_4.issue_valid, dut.u_slice_3.issue_valid,
        dut.u_slice_2.issue_valid, dut.u_slice_1.issue_valid, dut.u_slice_0.issue_valid};
    wire [SLICES-1:0] slice_issue_credit = {dut.u_slice_7.issue_credit, dut.u_slice_6.issue_credit,
        dut.u_slice_5.issue_credit, dut.u_slice_4.issue_credit, dut.u_slice_3.issue_credit,
        dut.u_slice_2.issue_credit, dut.u_slice_1.issue_credit, dut.u_slice_0.issue_credit};
    wire [SLICES-1:0] slice_done0_valid  = {dut.u_slice_7.done0_valid, dut.u_slice_6.done0_valid,
        dut.u_slice_5.done0_valid, dut.u_slice_4.done0_valid, dut.u_slice_3.done0_valid,
        dut.u_slice_2.done0_valid, dut.u_slice_1.done0_valid, dut.u_slice_0.done0_valid};
    wire [SLICES-1:0] slice_done1_valid  = {dut.u_slice_7.done1_valid, dut.u_slice_6.done1_valid,
        dut.u_slice_5.done1_valid, dut.u_slice_4.done1_valid, dut.u_slice_3.done1_valid,
        dut.u_slice_2.done1_valid, dut.u_slice_1.done1_valid, dut.u_slice_0.done1_valid};
    wire [SLICES-1:0] slice_cmpl_valid   = {dut.u_slice_7.cmpl_valid, dut.u_slice_6.cmpl_valid,
        dut.u_slice_5.cmpl_valid, dut.u_slice_4.cmpl_valid, dut.u_slice_3.cmpl_valid,
        dut.u_slice_2.cmpl_valid, dut.u_slice_1.cmpl_valid, dut.u_slice_0.cmpl_valid};
    wire [SLICES-1:0] slice_cmpl_more    = {dut.u_slice_7.cmpl_more, dut.u_slice_6.cmpl_more,
        dut.u_slice_5.cmpl_more, dut.u_slice_4.cmpl_more, dut.u_slice_3.cmpl_more,
        dut.u_slice_2.cmpl_more, dut.u_slice_1.cmpl_more, dut.u_slice_0.cmpl_more};
    wire [SLICES-1:0] slice_cmpl_grant   = {dut.u_slice_7.cmpl_grant, dut.u_slice_6.cmpl_grant,
        dut.u_slice_5.cmpl_grant, dut.u_slice_4.cmpl_grant, dut.u_slice_3.cmpl_grant,
        dut.u_slice_2.cmpl_grant, dut.u_slice_1.cmpl_grant, dut.u_slice_0.cmpl_grant};
    wire [SLICES-1:0] slice_notice_valid = {dut.u_slice_7.notice_valid, dut.u_slice_6.notice_valid,
        dut.u_slice_5.notice_valid, dut.u_slice_4.notice_valid, dut.u_slice_3.notice_valid,
        dut.u_slice_2.notice_valid, dut.u_slice_1.notice_valid, dut.u_slice_0.notice_valid};
    wire [SLICES-1:0] slice_notice_more  = {dut.u_slice_7.notice_more, dut.u_slice_6.notice_more,
        dut.u_slice_5.notice_more, dut.u_slice_4.notice_more, dut.u_slice_3.notice_more,
        dut.u_slice_2.notice_more, dut.u_slice_1.notice_more, dut.u_slice_0.notice_more};
    wire [SLICES-1:0] slice_notice_grant = {dut.u_slice_7.notice_grant, dut.u_slice_6.notice_grant,
        dut.u_slice_5.notice_grant, dut.u_slice_4.notice_grant, dut.u_slice_3.notice_grant,
        dut.u_slice_2.notice_grant, dut.u_slice_1.notice_grant, dut.u_slice_0.notice_grant};
    wire [SLICES-1:0] slice_issue_drop   = {dut.u_slice_7.issue_drop, dut.u_slice_6.issue_drop,
        dut.u_slice_5.issue_drop, dut.u_slice_4.issue_drop, dut.u_slice_3.issue_drop,
        dut.u_slice_2.issue_drop, dut.u_slice_1.issue_drop, dut.u_slice_0.issue_drop};
    wire [2*SLICES-1:0] slice_done_drop  = {dut.u_slice_7.done_drop, dut.u_slice_6.done_drop,
        dut.u_slice_5.done_drop, dut.u_slice_4.done_drop, dut.u_slice_3.done_drop,
        dut.u_slice_2.done_drop, dut.u_slice_1.done_drop, dut.u_slice_0.done_drop};
    wire [SLICES-1:0] slice_busy         = {dut.u_slice_7.busy, dut.u_slice_6.busy,
        dut.u_slice_5.busy, dut.u_slice_4.busy, dut.u_slice_3.busy,
        dut.u_slice_2.busy, dut.u_slice_1.busy, dut.u_slice_0.busy};
    wire [SLICES-1:0] slice_reset_n      = {dut.u_slice_7.rst_n, dut.u_slice_6.rst_n,
        dut.u_slice_5.rst_n, dut.u_slice_4.rst_n, dut.u_slice_3.rst_n,
        dut.u_slice_2.rst_n, dut.u_slice_1.rst_n, dut.u_slice_0.rst_n};
    wire [SLICES-1:0] slice_clk          = {dut.u_slice_7.clk, dut.u_slice_6.clk,
        dut.u_slice_5.clk, dut.u_slice_4.clk, dut.u_slice_3.clk,
        dut.u_slice_2.clk, dut.u_slice_1.clk, dut.u_slice_0.clk};

    integer failures = 0;
    integer cycle;
    integer ready_cycle;

    reg [31:0] reported = 32'd0;

    // every fault is counted, and each signal is reported at its first fault
    task expect_known(input integer id, input [255:0] name, input [63:0] value, input integer width);
        integer bit_index;
        reg bad;
        begin
            bad = 1'b0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
                    bad = 1'b1;
            if (bad) begin
                failures = failures + 1;
                if (!reported[id]) begin
                    reported[id] = 1'b1;
                    $write("FAIL %0s is ", name);
                    for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1)
                        $write("%b", value[bit_index]);
                    $display(" at cycle %0d after the release", cycle);
                end
            end
        end
    endtask

    task check_outputs;
        begin
            expect_known(0, "issue_ready", issue_ready, 1);
            expect_known(1, "cmpl_valid", cmpl_valid, 1);
            expect_known(2, "retire_valid", retire_valid, 1);
            expect_known(3, "ring_out_strobe", ring_out_strobe, 1);
            expect_known(4, "scan_out", scan_out, 35);
            expect_known(5, "slice issue_valid", slice_issue_valid, SLICES);
            expect_known(6, "slice issue_credit", slice_issue_credit, SLICES);
            expect_known(7, "slice done0_valid", slice_done0_valid, SLICES);
            expect_known(8, "slice done1_valid", slice_done1_valid, SLICES);
            expect_known(9, "slice cmpl_valid", slice_cmpl_valid, SLICES);
            expect_known(10, "slice cmpl_more", slice_cmpl_more, SLICES);
            expect_known(11, "slice cmpl_grant", slice_cmpl_grant, SLICES);
            expect_known(12, "slice notice_valid", slice_notice_valid, SLICES);
            expect_known(13, "slice notice_more", slice_notice_more, SLICES);
            expect_known(14, "slice notice_grant", slice_notice_grant, SLICES);
            expect_known(15, "slice issue_drop", slice_issue_drop, SLICES);
            expect_known(16, "slice done_drop", slice_done_drop, 2 * SLICES);
            expect_known(17, "slice busy", slice_busy, SLICES);
            expect_known(18, "slice rst_n", slice_reset_n, SLICES);
            expect_known(19, "slice clk", slice_clk, SLICES);
        end
    endtask

    // Both resets fall at time 0, when every flop is unknown, and are held for the minimum time only.
    initial begin
        #(RESET_TIME);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    initial begin
        $display("reset_xcheck: both resets low for %0.3f ns, clk %0.3f ns, ring_clk %0.3f ns",
                 RESET_TIME, CLK_PERIOD, RING_PERIOD);
        for (cycle = 1; rst_n !== 1'b1; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle >= DROP_CYCLES && (issue_ready !== 1'b0 || cmpl_valid !== 1'b0 || retire_valid !== 1'b0)) begin
                failures = failures + 1;
                if (!reported[20]) begin
                    reported[20] = 1'b1;
                    $display("FAIL issue_ready %b, cmpl_valid %b, retire_valid %b at cycle %0d of the reset",
                             issue_ready, cmpl_valid, retire_valid, cycle);
                end
            end
        end
        checking = 1'b1;

        ready_cycle = -1;
        for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            check_outputs;
            if (ready_cycle < 0 && issue_ready === 1'b1)
                ready_cycle = cycle;
        end

        if (ready_cycle < 0 || ready_cycle > READY_CYCLES) begin
            failures = failures + 1;
            $display("FAIL issue_ready does not rise within %0d cycles of the release", READY_CYCLES);
        end
        if (failures == 0)
            $display("reset_xcheck: pass, issue_ready high %0d cycles after the release, %0d cycles checked",
                     ready_cycle, RUN_CYCLES);
        else
            $display("reset_xcheck: FAIL, %0d faults", failures);
        $finish;
    end

endmodule
