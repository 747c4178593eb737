module rob_ring (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         write_candidate,
    input  wire         write_accept,
    input  wire [1:0]   write_bank,
    input  wire [7:0]   write_address,
    input  wire [31:0]  write_word,

    input  wire         read_valid,
    input  wire [4:0]   read_conn,
    input  wire [4:0]   read_head,

    output wire [3:0]   bank_full,
    output wire         queue_high,
    output wire [127:0] read_words,
    output wire         busy
);

    genvar b;
    genvar s;
    genvar k;

    wire [39:0] new_entry = {write_address, write_word};
    wire [1:0]  rotation = read_head[1:0] + read_conn[1:0];
    wire [2:0]  head_row_plus1 = read_head[4:2] + 3'd1;
    wire [3:0]  queue_busy;
    wire [3:0]  queue_third;
    wire [31:0] bank_word [0:3];

    // bank of entry head + 0 for the words of the last read
    wire rotation_clk;
    reg  [1:0] read_rotation;

    rob_clock_gate u_rotation_gate (
        .clk         (clk),
        .enable      (read_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rotation_clk)
    );

    always @(posedge rotation_clk) begin
        if (!rst_n) begin
            read_rotation <= 2'd0;
        end else begin
            read_rotation <= rotation;
        end
    end

    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            localparam [1:0] BANK = b;

            // The entry of the scan in this bank has seq[1:0] = bank - conn[1:0],
            // so only the choice between the head row and the next row waits for
            // the head.
            wire [1:0] entry_low = BANK - read_conn[1:0];
            wire       next_row = entry_low < read_head[1:0];
            wire [7:0] read_address = {read_conn, next_row ? head_row_plus1 : read_head[4:2]};

            // write queue, oldest in stage 0
            reg  [2:0]  count;
            wire        pop = ~read_valid & (count != 3'd0);
            wire        candidate = write_candidate & (write_bank == BANK);
            wire        push = write_accept & (write_bank == BANK);
            wire [39:0] stage [0:4];
            wire [3:0]  match;

            assign stage[4] = new_entry;

            for (s = 0; s < 4; s = s + 1) begin : gen_stage
                localparam [2:0] STAGE = s;

                wire target = candidate & (pop ? (count == STAGE + 3'd1) : (count == STAGE));
                wire shift = pop & (STAGE < count);
                wire stage_clk;
                reg  [39:0] entry;

                rob_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (target | shift | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (stage_clk)
                );

                always @(posedge stage_clk) begin
                    entry <= target ? new_entry : stage[s+1];
                end

                assign stage[s] = entry;
                wire same_conn = entry[39:35] == read_conn;
                wire same_row = next_row ? (entry[34:32] == head_row_plus1) : (entry[34:32] == read_head[4:2]);
                assign match[s] = (STAGE < count) & same_conn & same_row;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= 3'd0;
                end else begin
                    count <= count + {2'b00, push} - {2'b00, pop};
                end
            end

            // youngest queued word for the read address
            reg        hit;
            reg [31:0] hit_word;
            integer    i;

            always @* begin
                hit = 1'b0;
                hit_word = stage[0][31:0];
                for (i = 0; i < 4; i = i + 1) begin
                    if (match[i]) begin
                        hit = 1'b1;
                        hit_word = stage[i][31:0];
                    end
                end
            end

            wire       bypass_clk;
            reg        bypass_hit;
            reg [31:0] bypass_word;

            rob_clock_gate u_bypass_gate (
                .clk         (clk),
                .enable      (read_valid | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (bypass_clk)
            );

            always @(posedge bypass_clk) begin
                if (!rst_n) begin
                    bypass_hit <= 1'b0;
                end else begin
                    bypass_hit <= hit;
                end
            end

            always @(posedge bypass_clk) begin
                bypass_word <= hit_word;
            end

            // macro
            wire [31:0] macro_word;

            rob_ring_bank u_bank (
                .clk        (clk),
                .read       (read_valid),
                .write      (pop),
                .address    (read_valid ? read_address : stage[0][39:32]),
                .write_data (stage[0][31:0]),
                .read_data  (macro_word)
            );

            assign bank_word[b] = bypass_hit ? bypass_word : macro_word;
            assign bank_full[b] = count == 3'd4;
            assign queue_third[b] = count >= 3'd3;
            assign queue_busy[b] = count != 3'd0;
        end
    endgenerate

    // words in entry order
    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_word
            localparam [1:0] OFFSET = k;
            wire [1:0] source = read_rotation + OFFSET;
            assign read_words[k*32 +: 32] = bank_word[source];
        end
    endgenerate

    assign queue_high = |queue_third;
    assign busy = |queue_busy;

endmodule
