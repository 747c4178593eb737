module rob_slice #(
    parameter CONNS = 28
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire        issue_valid,
    input  wire [53:0] issue_data,
    output wire        issue_credit,

    input  wire        done0_valid,
    input  wire [20:0] done0_data,
    input  wire        done1_valid,
    input  wire [20:0] done1_data,

    output wire        cmpl_valid,
    output wire        cmpl_more,
    output wire [52:0] cmpl_data,
    input  wire        cmpl_grant,

    output wire        notice_valid,
    output wire        notice_more,
    output wire [19:0] notice_data,
    input  wire        notice_grant,

    output wire [1:0]  done_drop,
    output wire        issue_drop,
    output wire        busy
);

    // chains are stitched after synthesis
    assign scan_out = 4'd0;

    // connection state
    wire [CONNS*16-1:0] heads;
    wire [CONNS*16-1:0] tails;
    wire [CONNS-1:0]    fence_valids;
    wire [CONNS*5-1:0]  fence_seqs;
    wire [CONNS-1:0]    check_flags;
    wire [CONNS*32-1:0] done_words;

    // issue side
    wire             issue_pop;
    wire [CONNS-1:0] issue_onehot;
    wire [15:0]      tail_next;
    wire [4:0]       fence_seq_next;
    wire             fence_set;
    wire             write_accept;
    wire [1:0]       write_bank;
    wire [7:0]       write_address;
    wire [31:0]      write_word;
    wire [3:0]       bank_full;
    wire             queue_high;

    // done side
    wire [1:0] set_valid;
    wire [2*CONNS-1:0] set_onehot;
    wire [9:0] set_index;
    wire [1:0] set_pass;
    wire [1:0] coincidence;

    // scanner
    wire             pick_valid;
    wire [CONNS-1:0] pick_onehot;
    wire [4:0]       pick_conn;
    wire [15:0]      head_next;
    wire             fence_release;
    wire [31:0]      clear_bits;
    wire [4:0]       read_head;
    wire             scan_valid;
    wire [4:0]       scan_conn;
    wire [15:0]      scan_head;
    wire [2:0]       scan_count;
    wire             scan_release;
    wire [127:0]     read_words;

    // downstream room
    wire [4:0] retired_count;
    wire       retire_valid;
    wire [2:0] notice_count;

    wire input_busy;
    wire map_busy;
    wire scanner_busy;
    wire ring_busy;
    wire formatter_busy;
    wire notice_busy;

    rob_slice_in #(
        .CONNS (CONNS)
    ) u_slice_in (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .issue_valid    (issue_valid),
        .issue_data     (issue_data),
        .done0_valid    (done0_valid),
        .done0_data     (done0_data),
        .done1_valid    (done1_valid),
        .done1_data     (done1_data),
        .heads          (heads),
        .tails          (tails),
        .fence_valids   (fence_valids),
        .fence_seqs     (fence_seqs),
        .bank_full      (bank_full),
        .coincidence    (coincidence),
        .issue_pop      (issue_pop),
        .issue_onehot   (issue_onehot),
        .tail_next      (tail_next),
        .fence_seq_next (fence_seq_next),
        .fence_set      (fence_set),
        .write_accept   (write_accept),
        .write_bank     (write_bank),
        .write_address  (write_address),
        .write_word     (write_word),
        .set_valid      (set_valid),
        .set_onehot     (set_onehot),
        .set_index      (set_index),
        .set_pass       (set_pass),
        .issue_credit   (issue_credit),
        .issue_drop     (issue_drop),
        .done_drop      (done_drop),
        .busy           (input_busy)
    );

    rob_context #(
        .CONNS (CONNS)
    ) u_context (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .issue_valid    (issue_pop),
        .issue_onehot   (issue_onehot),
        .tail_next      (tail_next),
        .fence_seq_next (fence_seq_next),
        .fence_set      (fence_set),
        .advance_valid  (pick_valid),
        .advance_onehot (pick_onehot),
        .head_next      (head_next),
        .fence_release  (fence_release),
        .heads          (heads),
        .tails          (tails),
        .fence_valids   (fence_valids),
        .fence_seqs     (fence_seqs),
        .check_flags    (check_flags)
    );

    rob_done_map #(
        .CONNS (CONNS)
    ) u_done_map (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .set_valid     (set_valid),
        .set_onehot    (set_onehot),
        .set_index     (set_index),
        .set_pass      (set_pass),
        .clear_valid   (pick_valid),
        .clear_onehot  (pick_onehot),
        .clear_bits    (clear_bits),
        .retired_head  (scan_head[4:0]),
        .retired_count (scan_count),
        .done_words    (done_words),
        .coincidence   (coincidence),
        .busy          (map_busy)
    );

    rob_scanner #(
        .CONNS (CONNS)
    ) u_scanner (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .done_words       (done_words),
        .heads            (heads),
        .fence_valids     (fence_valids),
        .fence_seqs       (fence_seqs),
        .check_flags      (check_flags),
        .write_queue_high (queue_high),
        .retired_count    (retired_count),
        .retire_valid     (retire_valid),
        .notice_count     (notice_count),
        .pick_valid       (pick_valid),
        .pick_onehot      (pick_onehot),
        .pick_conn        (pick_conn),
        .head_next        (head_next),
        .fence_release    (fence_release),
        .clear_bits       (clear_bits),
        .read_head        (read_head),
        .scan_valid       (scan_valid),
        .scan_conn        (scan_conn),
        .scan_head        (scan_head),
        .scan_count       (scan_count),
        .scan_release     (scan_release),
        .busy             (scanner_busy)
    );

    rob_ring u_ring (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .write_candidate (issue_pop),
        .write_accept    (write_accept),
        .write_bank      (write_bank),
        .write_address   (write_address),
        .write_word      (write_word),
        .read_valid      (pick_valid),
        .read_conn       (pick_conn),
        .read_head       (read_head),
        .bank_full       (bank_full),
        .queue_high      (queue_high),
        .read_words      (read_words),
        .busy            (ring_busy)
    );

    rob_formatter u_formatter (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .scan_valid    (scan_valid),
        .scan_conn     (scan_conn),
        .scan_head     (scan_head),
        .scan_count    (scan_count),
        .read_words    (read_words),
        .cmpl_grant    (cmpl_grant),
        .cmpl_valid    (cmpl_valid),
        .cmpl_more     (cmpl_more),
        .cmpl_data     (cmpl_data),
        .retired_count (retired_count),
        .retire_valid  (retire_valid),
        .busy          (formatter_busy)
    );

    rob_notice u_notice (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .slot_valid   (scan_valid),
        .slot_conn    (scan_conn),
        .slot_credit  (scan_count),
        .slot_release (scan_release),
        .notice_grant (notice_grant),
        .notice_valid (notice_valid),
        .notice_more  (notice_more),
        .notice_data  (notice_data),
        .notice_count (notice_count),
        .busy         (notice_busy)
    );

    assign busy = ~rst_n | input_busy | map_busy | scanner_busy | ring_busy | formatter_busy | notice_busy;

`ifndef SYNTHESIS
    // busy must cover every eligible connection, or the root gate stops a pick
    always @(posedge clk) begin
        if (rst_n && (|u_scanner.eligible) && !busy) begin
            $fatal(1, "rob_slice: a connection is eligible while the slice reports no work");
        end
    end
`endif

endmodule
