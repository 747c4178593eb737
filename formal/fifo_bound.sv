// issue path of slice 0 with the scanner's pick left free: the top's issue
// port and credit counters, the slice's issue FIFO and the ring write queues
module fifo_bound (
    input wire        reset_n,
    input wire        issue_valid,
    input wire [56:0] issue_data,
    input wire [7:1]  other_credit,
    input wire [447:0] heads,
    input wire [447:0] tails,
    input wire [27:0] fence_valids,
    input wire [139:0] fence_seqs,
    input wire        pick_request,
    input wire [4:0]  read_conn,
    input wire [4:0]  read_head,
    input wire        extra_enable
);
    (* gclk *) wire global_clock;
    reg clk = 1'b0;

    always @(posedge global_clock)
        clk <= !clk;

    wire        issue_ready;
    wire [7:0]  slice_valid;
    wire [431:0] slice_data;
    wire        issue_credit;
    wire        issue_pop;
    wire        write_accept;
    wire [1:0]  write_bank;
    wire [7:0]  write_address;
    wire [31:0] write_word;
    wire [3:0]  bank_full;
    wire        queue_high;
    wire        ring_busy;
    wire        input_busy;
    wire        slice_clk;
    reg         pick_valid;

    rob_issue_steer u_issue_steer (
        .clk           (clk),
        .reset_n       (reset_n),
        .slice_reset_n ({8{reset_n}}),
        .scan_en       (1'b0),
        .issue_valid   (issue_valid),
        .issue_data    (issue_data),
        .issue_ready   (issue_ready),
        .slice_credit  ({other_credit, issue_credit}),
        .slice_valid   (slice_valid),
        .slice_data    (slice_data)
    );

    // root gate: every term of the slice's busy that the issue path sets, and any other
    rob_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (input_busy | ring_busy | pick_valid | slice_valid[0] | ~reset_n | extra_enable),
        .test_enable (1'b0),
        .gated_clk   (slice_clk)
    );

    rob_slice_in #(.CONNS(28)) u_slice_in (
        .clk            (slice_clk),
        .rst_n          (reset_n),
        .scan_en        (1'b0),
        .issue_valid    (slice_valid[0]),
        .issue_data     (slice_data[53:0]),
        .done0_valid    (1'b0),
        .done0_data     (21'd0),
        .done1_valid    (1'b0),
        .done1_data     (21'd0),
        .heads          (heads),
        .tails          (tails),
        .fence_valids   (fence_valids),
        .fence_seqs     (fence_seqs),
        .bank_full      (bank_full),
        .coincidence    (2'b00),
        .issue_pop      (issue_pop),
        .issue_onehot   (),
        .tail_next      (),
        .fence_seq_next (),
        .fence_set      (),
        .write_accept   (write_accept),
        .write_bank     (write_bank),
        .write_address  (write_address),
        .write_word     (write_word),
        .set_valid      (),
        .set_onehot     (),
        .set_index      (),
        .set_pass       (),
        .issue_credit   (issue_credit),
        .issue_drop     (),
        .done_drop      (),
        .busy           (input_busy)
    );

    // the scanner picks whenever it likes, except while a queue holds three
    always @(posedge slice_clk)
`ifdef FREE_PICK
        pick_valid <= reset_n & pick_request;
`else
        pick_valid <= reset_n & pick_request & ~queue_high;
`endif

    rob_ring u_ring (
        .clk             (slice_clk),
        .rst_n           (reset_n),
        .scan_en         (1'b0),
        .write_candidate (issue_pop),
        .write_accept    (write_accept),
        .write_bank      (write_bank),
        .write_address   (write_address),
        .write_word      (write_word),
        .read_valid      (pick_valid),
        .read_conn       (read_conn),
        .read_head       (read_head),
        .bank_full       (bank_full),
        .queue_high      (queue_high),
        .read_words      (),
        .busy            (ring_busy)
    );

    // shadow of the FIFO count
    reg [3:0] held = 4'd0;
    reg       reset_seen = 1'b0;

    always @(posedge slice_clk) begin
        if (!reset_n)
            held <= 4'd0;
        else
            held <= held + {3'd0, slice_valid[0]} - {3'd0, issue_pop};
    end

    always @(posedge clk)
        if (!reset_n)
            reset_seen <= 1'b1;

    // first edge in reset
    always @* if (!reset_seen) assume (!reset_n);

    always @* begin
        if (reset_seen) begin
`ifdef BOUND5
            assert (held <= 4'd5);
`else
            assert (held <= 4'd4);
`endif
            cover (held == 4'd4);
        end
    end
endmodule

module rob_ring_bank (
    input  wire        clk,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);
    (* anyseq *) reg [31:0] word;
    assign read_data = word;
endmodule
