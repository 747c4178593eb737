module rob_scanner #(
    parameter CONNS = 32
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire [CONNS*32-1:0] done_words,
    input  wire [CONNS*16-1:0] heads,
    input  wire [CONNS-1:0]    fence_valids,
    input  wire [CONNS*5-1:0]  fence_seqs,
    input  wire [CONNS-1:0]    check_flags,

    input  wire                write_queue_high,
    input  wire [4:0]          retired_count,
    input  wire                retire_valid,
    input  wire [2:0]          notice_count,

    output reg                 pick_valid,
    output reg  [CONNS-1:0]    pick_onehot,
    output reg  [4:0]          pick_conn,

    output wire [15:0]         head_next,
    output wire                fence_release,
    output wire [31:0]         clear_bits,
    output wire [4:0]          read_head,

    output reg                 scan_valid,
    output reg  [4:0]          scan_conn,
    output reg  [15:0]         scan_head,
    output reg  [2:0]          scan_count,
    output reg                 scan_release,

    output wire                busy
);

    genvar c;
    genvar b;

    // eligibility
    // The connection in the pick register reads its context one cycle later, so it
    // already sees any fence written before then. Its flag is masked to avoid an
    // empty second scan.
    wire [CONNS-1:0] eligible;

    generate
        for (c = 0; c < CONNS; c = c + 1) begin : gen_eligible
            wire [31:0] word = done_words[c*32 +: 32];
            wire [4:0]  head_index = heads[c*16 +: 5];
            wire        picked = pick_valid & pick_onehot[c];
            assign eligible[c] = word[head_index] | (check_flags[c] & ~picked);
        end
    endgenerate

    // room for the new scan and every scan in flight
    wire       scan_retires = scan_valid & (scan_count != 3'd0);
    wire [1:0] record_scans = {1'b0, pick_valid} + {1'b0, scan_retires} + {1'b0, retire_valid};
    wire [4:0] retired_limit = 5'd12 - {1'b0, record_scans, 2'b00};
    wire       retired_room = retired_count <= retired_limit;
    wire [2:0] notice_scans = {2'b00, pick_valid} + {2'b00, scan_valid};
    wire       notice_room = (notice_count + notice_scans) <= 3'd3;
    wire       pick_allowed = ~write_queue_high & retired_room & notice_room;

    // lowest requesting connection, through a log-depth prefix OR
    function [CONNS-1:0] lowest_one;
        input [CONNS-1:0] request;
        reg   [CONNS-1:0] covered;
        integer stage;
        integer bit_index;
        begin
            covered = request;
            for (stage = 0; stage < 5; stage = stage + 1) begin
                for (bit_index = 0; bit_index < CONNS; bit_index = bit_index + 1) begin
                    if (((bit_index >> stage) & 1) == 1) begin
                        covered[bit_index] = covered[bit_index] | covered[((bit_index >> stage) << stage) - 1];
                    end
                end
            end
            lowest_one = request & ~{covered[CONNS-2:0], 1'b0};
        end
    endfunction

    // round robin, starting above the previous pick
    wire [CONNS-1:0] upper;

    generate
        for (c = 0; c < CONNS; c = c + 1) begin : gen_upper
            localparam [4:0] CONN = c;
            if (c == 0) begin : gen_first
                assign upper[c] = 1'b0;
            end else begin : gen_rest
                assign upper[c] = eligible[c] & (CONN > pick_conn);
            end
        end
    endgenerate

    wire [CONNS-1:0] grant = (|upper) ? lowest_one(upper) : lowest_one(eligible);
    wire             pick_now = pick_allowed & (|eligible);
    wire [4:0]       grant_conn;

    generate
        for (b = 0; b < 5; b = b + 1) begin : gen_encode
            wire [CONNS-1:0] members;
            for (c = 0; c < CONNS; c = c + 1) begin : gen_member
                if (((c >> b) & 1) == 1) begin : gen_one
                    assign members[c] = grant[c];
                end else begin : gen_zero
                    assign members[c] = 1'b0;
                end
            end
            assign grant_conn[b] = |members;
        end
    endgenerate

    // pick register
    wire pick_clk;

    rob_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (pick_now | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    always @(posedge clk) begin
        pick_valid <= rst_n & pick_now;
    end

    always @(posedge pick_clk) begin
        if (!rst_n) begin
            pick_onehot <= {CONNS{1'b0}};
            pick_conn <= 5'd0;
        end else begin
            pick_onehot <= grant;
            pick_conn <= grant_conn;
        end
    end

    // picked connection's state
    wire [31:0] word;
    wire [15:0] head;
    wire        fence_valid;
    wire [4:0]  fence_seq;

    rob_onehot_select #(.WIDTH(32), .COUNT(CONNS)) u_word_select (
        .values   (done_words),
        .onehot   (pick_onehot),
        .selected (word)
    );

    // Head bits 4:2 and 1:0 are predecoded before the select, so the offset
    // one-hots need a single AND after it.
    wire [CONNS*12-1:0] head_lines;
    wire [11:0]         lines;

    generate
        for (c = 0; c < CONNS; c = c + 1) begin : gen_predecode
            wire [4:0] head_low = heads[c*16 +: 5];
            for (b = 0; b < 8; b = b + 1) begin : gen_high
                localparam [2:0] HIGH = b;
                assign head_lines[c*12 + 4 + b] = head_low[4:2] == HIGH;
            end
            for (b = 0; b < 4; b = b + 1) begin : gen_low
                localparam [1:0] LOW = b;
                assign head_lines[c*12 + b] = head_low[1:0] == LOW;
            end
        end
    endgenerate

    rob_onehot_select #(.WIDTH(12), .COUNT(CONNS)) u_lines_select (
        .values   (head_lines),
        .onehot   (pick_onehot),
        .selected (lines)
    );

    rob_onehot_select #(.WIDTH(16), .COUNT(CONNS)) u_head_select (
        .values   (heads),
        .onehot   (pick_onehot),
        .selected (head)
    );

    rob_onehot_select #(.WIDTH(1), .COUNT(CONNS)) u_fence_valid_select (
        .values   (fence_valids),
        .onehot   (pick_onehot),
        .selected (fence_valid)
    );

    rob_onehot_select #(.WIDTH(5), .COUNT(CONNS)) u_fence_seq_select (
        .values   (fence_seqs),
        .onehot   (pick_onehot),
        .selected (fence_seq)
    );

    // flops of entries head to head + 3
    wire [31:0] at_offset0;

    generate
        for (b = 0; b < 32; b = b + 1) begin : gen_offset
            assign at_offset0[b] = lines[4 + b/4] & lines[b%4];
        end
    endgenerate

    wire [31:0] at_offset1 = {at_offset0[30:0], at_offset0[31]};
    wire [31:0] at_offset2 = {at_offset0[29:0], at_offset0[31:30]};
    wire [31:0] at_offset3 = {at_offset0[28:0], at_offset0[31:29]};

    wire [3:0] finished;

    assign finished[0] = |(word & at_offset0);
    assign finished[1] = |(word & at_offset1);
    assign finished[2] = |(word & at_offset2);
    assign finished[3] = |(word & at_offset3);

    // pending fence at each offset
    wire [4:0] fence_offset = fence_seq - head[4:0];
    wire [3:0] fence_at;

    assign fence_at[0] = fence_valid & (fence_offset == 5'd0);
    assign fence_at[1] = fence_valid & (fence_offset == 5'd1);
    assign fence_at[2] = fence_valid & (fence_offset == 5'd2);
    assign fence_at[3] = fence_valid & (fence_offset == 5'd3);

    // retired entries as a thermometer
    wire [3:0] passable = finished & ~fence_at;
    wire [3:0] retire;

    assign retire[0] = passable[0];
    assign retire[1] = &passable[1:0];
    assign retire[2] = &passable[2:0];
    assign retire[3] = &passable[3:0];

    wire [2:0] count = {2'b00, retire[0]} + {2'b00, retire[1]} + {2'b00, retire[2]} + {2'b00, retire[3]};

    // new head and cleared flops
    wire [15:0] head_plus1 = head + 16'd1;
    wire [15:0] head_plus2 = head + 16'd2;
    wire [15:0] head_plus3 = head + 16'd3;
    wire [15:0] head_plus4 = head + 16'd4;

    wire [4:0] count_onehot = {retire[3], retire[2] & ~retire[3], retire[1] & ~retire[2], retire[0] & ~retire[1], ~retire[0]};

    assign head_next = ({16{count_onehot[0]}} & head)
                     | ({16{count_onehot[1]}} & head_plus1)
                     | ({16{count_onehot[2]}} & head_plus2)
                     | ({16{count_onehot[3]}} & head_plus3)
                     | ({16{count_onehot[4]}} & head_plus4);

    assign clear_bits = ({32{retire[0]}} & at_offset0)
                      | ({32{retire[1]}} & at_offset1)
                      | ({32{retire[2]}} & at_offset2)
                      | ({32{retire[3]}} & at_offset3);

    // release test on flops from the head up to the fence
    wire        fence_wraps = fence_seq < head[4:0];
    wire [31:0] before_fence;

    generate
        for (b = 0; b < 32; b = b + 1) begin : gen_range
            localparam [4:0] BIT = b;
            wire from_head;
            wire below_fence;
            if (b == 0) begin : gen_low
                assign from_head = head[4:0] == 5'd0;
                assign below_fence = fence_seq != 5'd0;
            end else if (b == 31) begin : gen_high
                assign from_head = 1'b1;
                assign below_fence = 1'b0;
            end else begin : gen_middle
                assign from_head = BIT >= head[4:0];
                assign below_fence = BIT < fence_seq;
            end
            assign before_fence[b] = fence_wraps ? (from_head | below_fence) : (from_head & below_fence);
        end
    endgenerate

    assign fence_release = fence_valid & (&(word | ~before_fence));

    assign read_head = head[4:0];

    // scan register
    wire scan_clk;

    rob_clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (pick_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (scan_clk)
    );

    always @(posedge clk) begin
        scan_valid <= rst_n & pick_valid & (retire[0] | fence_release);
    end

    always @(posedge scan_clk) begin
        if (!rst_n) begin
            scan_conn <= 5'd0;
            scan_head <= 16'd0;
            scan_count <= 3'd0;
            scan_release <= 1'b0;
        end else begin
            scan_conn <= pick_conn;
            scan_head <= head;
            scan_count <= count;
            scan_release <= fence_release;
        end
    end

    // A connection turns eligible only after a done flop is set, a head advance or a
    // fence write. The first shows in the done map's busy, the other two here, and
    // while one stays eligible a pick is made or a full queue reports work.
    assign busy = (|check_flags) | pick_valid | scan_valid;

endmodule
