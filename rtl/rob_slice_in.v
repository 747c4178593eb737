module rob_slice_in #(
    parameter CONNS = 32
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                issue_valid,
    input  wire [53:0]         issue_data,
    input  wire                done0_valid,
    input  wire [20:0]         done0_data,
    input  wire                done1_valid,
    input  wire [20:0]         done1_data,

    input  wire [CONNS*16-1:0] heads,
    input  wire [CONNS*16-1:0] tails,
    input  wire [CONNS-1:0]    fence_valids,
    input  wire [CONNS*5-1:0]  fence_seqs,
    input  wire [3:0]          bank_full,
    input  wire [1:0]          coincidence,

    output wire                issue_pop,
    output wire [CONNS-1:0]    issue_onehot,
    output wire [15:0]         tail_next,
    output wire [4:0]          fence_seq_next,
    output wire                fence_set,

    output wire                write_accept,
    output wire [1:0]          write_bank,
    output wire [7:0]          write_address,
    output wire [31:0]         write_word,

    output wire [1:0]          set_valid,
    output wire [2*CONNS-1:0]  set_onehot,
    output wire [9:0]          set_index,
    output wire [1:0]          set_pass,

    output reg                 issue_credit,
    output reg                 issue_drop,
    output reg  [1:0]          done_drop,
    output wire                busy
);

    localparam FIFO_DEPTH = 6;

    genvar c;
    genvar s;
    genvar p;

    // issue fifo, oldest in stage 0
    reg  [2:0]  fifo_count;
    wire [53:0] stage [0:FIFO_DEPTH];

    assign stage[FIFO_DEPTH] = issue_data;

    generate
        for (s = 0; s < FIFO_DEPTH; s = s + 1) begin : gen_fifo
            localparam [2:0] STAGE = s;

            wire target = issue_valid & (issue_pop ? (fifo_count == STAGE + 3'd1) : (fifo_count == STAGE));
            wire shift = issue_pop & (STAGE < fifo_count);
            wire stage_clk;
            reg  [53:0] entry;

            rob_clock_gate u_gate (
                .clk         (clk),
                .enable      (target | shift | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                entry <= target ? issue_data : stage[s+1];
            end

            assign stage[s] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_count <= 3'd0;
        end else begin
            fifo_count <= fifo_count + {2'b00, issue_valid} - {2'b00, issue_pop};
        end
    end

    // oldest record
    wire [4:0]  record_conn = stage[0][4:0];
    wire [15:0] record_seq = stage[0][20:5];
    wire        record_fence = stage[0][21];
    wire [31:0] record_word = stage[0][53:22];
    wire [1:0]  record_bank = record_seq[1:0] + record_conn[1:0];

    // The record waits while its bank queue is full, whether it will be taken
    // or dropped.
    assign issue_pop = (fifo_count != 3'd0) & ~bank_full[record_bank];

    // connection of the oldest record, decoded as it enters stage 0
    wire             first_target = issue_valid & (issue_pop ? (fifo_count == 3'd1) : (fifo_count == 3'd0));
    wire [CONNS-1:0] arriving_onehot;
    wire [CONNS-1:0] second_onehot;
    wire             onehot_clk;
    reg  [CONNS-1:0] record_onehot;

    generate
        for (c = 0; c < CONNS; c = c + 1) begin : gen_issue_decode
            localparam [4:0] CONN = c;
            assign arriving_onehot[c] = issue_data[4:0] == CONN;
            assign second_onehot[c] = stage[1][4:0] == CONN;
        end
    endgenerate

    rob_clock_gate u_onehot_gate (
        .clk         (clk),
        .enable      (first_target | issue_pop | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (onehot_clk)
    );

    always @(posedge onehot_clk) begin
        record_onehot <= first_target ? arriving_onehot : second_onehot;
    end

    assign issue_onehot = record_onehot;

    // the window checks need the low six bits of some heads and tails
    wire [CONNS*6-1:0] head_lows;
    wire [CONNS*6-1:0] tail_lows;

    generate
        for (c = 0; c < CONNS; c = c + 1) begin : gen_low
            assign head_lows[c*6 +: 6] = heads[c*16 +: 6];
            assign tail_lows[c*6 +: 6] = tails[c*16 +: 6];
        end
    endgenerate

    wire [5:0]  issue_head;
    wire [15:0] issue_tail;
    wire        issue_fence_valid;
    wire [4:0]  issue_fence_seq;

    rob_onehot_select #(.WIDTH(6), .COUNT(CONNS)) u_head_select (
        .values   (head_lows),
        .onehot   (issue_onehot),
        .selected (issue_head)
    );

    rob_onehot_select #(.WIDTH(16), .COUNT(CONNS)) u_tail_select (
        .values   (tails),
        .onehot   (issue_onehot),
        .selected (issue_tail)
    );

    rob_onehot_select #(.WIDTH(1), .COUNT(CONNS)) u_fence_valid_select (
        .values   (fence_valids),
        .onehot   (issue_onehot),
        .selected (issue_fence_valid)
    );

    rob_onehot_select #(.WIDTH(5), .COUNT(CONNS)) u_fence_seq_select (
        .values   (fence_seqs),
        .onehot   (issue_onehot),
        .selected (issue_fence_seq)
    );

    // issue checks
    // Only a record with seq equal to the tail is taken, so the window test and
    // the tail increment use seq and stay off the selected tail.
    wire [15:0] seq_plus1 = record_seq + 16'd1;
    wire        conn_ok = |issue_onehot;
    wire        seq_ok = record_seq == issue_tail;
    wire        room_ok = ~((record_seq[4:0] == issue_head[4:0]) & (record_seq[5] != issue_head[5]));
    wire       fence_ok = ~(record_fence & issue_fence_valid);
    wire       accept = issue_pop & conn_ok & seq_ok & room_ok & fence_ok;

    assign tail_next = accept ? seq_plus1 : issue_tail;
    assign fence_set = accept & record_fence;
    assign fence_seq_next = fence_set ? record_seq[4:0] : issue_fence_seq;

    assign write_accept = accept;
    assign write_bank = record_bank;
    assign write_address = {record_conn, record_seq[4:2]};
    assign write_word = record_word;

    always @(posedge clk) begin
        issue_credit <= rst_n & issue_pop;
        issue_drop <= rst_n & issue_pop & ~accept;
    end

    // done input registers and filter
    wire [1:0]  done_valid = {done1_valid, done0_valid};
    wire [41:0] done_data = {done1_data, done0_data};
    wire [1:0]  input_valid;
    wire [1:0]  filter_drop;

    generate
        for (p = 0; p < 2; p = p + 1) begin : gen_done
            wire             input_clk;
            wire [4:0]       input_conn = done_data[p*21 +: 5];
            wire [CONNS-1:0] input_onehot;
            reg              valid;
            reg  [CONNS-1:0] onehot;
            reg  [15:0]      seq;
            reg              dropped;

            for (c = 0; c < CONNS; c = c + 1) begin : gen_decode
                localparam [4:0] CONN = c;
                assign input_onehot[c] = input_conn == CONN;
            end

            rob_clock_gate u_gate (
                .clk         (clk),
                .enable      (done_valid[p] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (input_clk)
            );

            always @(posedge clk) begin
                valid <= rst_n & done_valid[p];
            end

            // the connection is kept one-hot to take the decode off the filter path
            always @(posedge input_clk) begin
                onehot <= input_onehot;
                seq <= done_data[p*21+5 +: 16];
            end

            wire [15:0] head;
            wire [5:0]  tail;

            rob_onehot_select #(.WIDTH(16), .COUNT(CONNS)) u_head_select (
                .values   (heads),
                .onehot   (onehot),
                .selected (head)
            );

            rob_onehot_select #(.WIDTH(6), .COUNT(CONNS)) u_tail_select (
                .values   (tail_lows),
                .onehot   (onehot),
                .selected (tail)
            );

            // The window test seq - head < tail - head is split into a 6-bit
            // window compare and a 10-bit equality, which is exact because at
            // most 32 entries are outstanding. This keeps the carry chains short.
            wire       from_head = seq[5:0] >= head[5:0];
            wire       below_tail = seq[5:0] < tail;
            wire       window_wraps = tail < head[5:0];
            wire       in_window = window_wraps ? (from_head | below_tail) : (from_head & below_tail);
            wire [9:0] seq_high_before = seq[15:6] - 10'd1;
            wire       high_ok = from_head ? (seq[15:6] == head[15:6]) : (seq_high_before == head[15:6]);
            wire       pass = valid & (|onehot) & in_window & high_ok;

            always @(posedge clk) begin
                dropped <= rst_n & valid & ~pass;
            end

            assign set_valid[p] = valid;
            assign set_onehot[p*CONNS +: CONNS] = onehot;
            assign set_index[p*5 +: 5] = seq[4:0];
            assign set_pass[p] = pass;
            assign input_valid[p] = valid;
            assign filter_drop[p] = dropped;
        end
    endgenerate

    // drops of the filter and of the done map belong to the same events
    wire [1:0] done_lost = filter_drop | coincidence;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_drop <= 2'd0;
        end else begin
            done_drop <= {1'b0, done_lost[0]} + {1'b0, done_lost[1]};
        end
    end

    assign busy = (fifo_count != 3'd0) | (|input_valid) | (|filter_drop) | issue_credit | issue_drop | (done_drop != 2'd0);

endmodule
