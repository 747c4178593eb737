module rob_context #(
    parameter CONNS = 32
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                issue_valid,
    input  wire [CONNS-1:0]    issue_onehot,
    input  wire [15:0]         tail_next,
    input  wire [4:0]          fence_seq_next,
    input  wire                fence_set,

    input  wire                advance_valid,
    input  wire [CONNS-1:0]    advance_onehot,
    input  wire [15:0]         head_next,
    input  wire                fence_release,

    output wire [CONNS*16-1:0] heads,
    output wire [CONNS*16-1:0] tails,
    output wire [CONNS-1:0]    fence_valids,
    output wire [CONNS*5-1:0]  fence_seqs,
    output wire [CONNS-1:0]    check_flags
);

    genvar c;

    // Each entry has three gates: the head opens on an advance, the tail and
    // fence sequence on an issue, and the two flags on either. The head and tail
    // take shared D buses, since only the addressed entry is clocked.
    generate
        for (c = 0; c < CONNS; c = c + 1) begin : gen_entry
            wire issue_here = issue_valid & issue_onehot[c];
            wire advance_here = advance_valid & advance_onehot[c];
            wire head_clk;
            wire tail_clk;
            wire state_clk;

            rob_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (advance_here | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (head_clk)
            );

            rob_clock_gate u_tail_gate (
                .clk         (clk),
                .enable      (issue_here | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (tail_clk)
            );

            rob_clock_gate u_state_gate (
                .clk         (clk),
                .enable      (issue_here | advance_here | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (state_clk)
            );

            reg [15:0] head;
            reg [15:0] tail;
            reg [4:0]  fence_seq;
            reg        fence_valid;
            reg        check;

            always @(posedge head_clk) begin
                if (!rst_n) begin
                    head <= 16'd0;
                end else begin
                    head <= head_next;
                end
            end

            always @(posedge tail_clk) begin
                if (!rst_n) begin
                    tail <= 16'd0;
                    fence_seq <= 5'd0;
                end else begin
                    tail <= tail_next;
                    fence_seq <= fence_seq_next;
                end
            end

            // a fence written at the edge of an advance stays pending and flagged
            always @(posedge state_clk) begin
                if (!rst_n) begin
                    fence_valid <= 1'b0;
                    check <= 1'b0;
                end else begin
                    fence_valid <= (issue_here & fence_set) | (fence_valid & ~(advance_here & fence_release));
                    check <= (issue_here & fence_set) | (check & ~advance_here);
                end
            end

            assign heads[c*16 +: 16] = head;
            assign tails[c*16 +: 16] = tail;
            assign fence_seqs[c*5 +: 5] = fence_seq;
            assign fence_valids[c] = fence_valid;
            assign check_flags[c] = check;
        end
    endgenerate

endmodule
