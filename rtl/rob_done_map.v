module rob_done_map #(
    parameter CONNS = 32
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire [1:0]          set_valid,
    input  wire [2*CONNS-1:0]  set_onehot,
    input  wire [9:0]          set_index,
    input  wire [1:0]          set_pass,

    input  wire                clear_valid,
    input  wire [CONNS-1:0]    clear_onehot,
    input  wire [31:0]         clear_bits,

    input  wire [4:0]          retired_head,
    input  wire [2:0]          retired_count,

    output wire [CONNS*32-1:0] done_words,
    output wire [1:0]          coincidence,
    output wire                busy
);

    genvar c;
    genvar p;

    wire [31:0] set0_bits = 32'd1 << set_index[4:0];
    wire [31:0] set1_bits = 32'd1 << set_index[9:5];

    // done words
    // The word is gated on the address match alone. The filter result only
    // reaches the D path, which keeps it off the gate enable.
    generate
        for (c = 0; c < CONNS; c = c + 1) begin : gen_word
            wire set0_here = set_valid[0] & set_onehot[c];
            wire set1_here = set_valid[1] & set_onehot[CONNS + c];
            wire clear_here = clear_valid & clear_onehot[c];
            wire word_clk;

            rob_clock_gate u_gate (
                .clk         (clk),
                .enable      (set0_here | set1_here | clear_here | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            wire [31:0] set_bits = ({32{set0_here & set_pass[0]}} & set0_bits)
                                 | ({32{set1_here & set_pass[1]}} & set1_bits);
            wire [31:0] keep_bits = ~({32{clear_here}} & clear_bits);

            reg [31:0] word;

            always @(posedge word_clk) begin
                if (!rst_n) begin
                    word <= 32'd0;
                end else begin
                    word <= (word | set_bits) & keep_bits;
                end
            end

            assign done_words[c*32 +: 32] = word;
        end
    endgenerate

    // set and clear on one flop, counted at the next edge
    wire index_clk;

    rob_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (((|set_valid) & clear_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    wire [1:0] hits;

    generate
        for (p = 0; p < 2; p = p + 1) begin : gen_coincidence
            reg       hit;
            reg [4:0] hit_index;

            always @(posedge clk) begin
                hit <= rst_n & set_valid[p] & set_pass[p] & clear_valid & (|(set_onehot[p*CONNS +: CONNS] & clear_onehot));
            end

            always @(posedge index_clk) begin
                if (!rst_n) begin
                    hit_index <= 5'd0;
                end else begin
                    hit_index <= set_index[p*5 +: 5];
                end
            end

            wire [4:0] hit_offset = hit_index - retired_head;

            assign coincidence[p] = hit & (hit_offset < {2'b00, retired_count});
            assign hits[p] = hit;
        end
    endgenerate

    // A done flop set at the last edge can make its connection eligible, so the
    // slice reports work for one more cycle. This keeps the scanner's eligibility
    // off the busy output.
    reg recorded;

    always @(posedge clk) begin
        recorded <= rst_n & (|set_valid);
    end

    assign busy = (|hits) | recorded;

endmodule
