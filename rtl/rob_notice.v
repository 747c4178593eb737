module rob_notice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        slot_valid,
    input  wire [4:0]  slot_conn,
    input  wire [2:0]  slot_credit,
    input  wire        slot_release,

    input  wire        notice_grant,
    output reg         notice_valid,
    output wire        notice_more,
    output wire [19:0] notice_data,

    output wire [2:0]  notice_count,
    output wire        busy
);

    genvar e;

    wire [8:0] new_slot = {slot_release, slot_credit, slot_conn};

    // notice queue
    reg  [2:0] queue_count;
    reg  [1:0] write_pointer;
    reg  [1:0] read_pointer;
    wire [8:0] entry [0:3];

    wire queue_empty = queue_count == 3'd0;
    wire queue_single = queue_count == 3'd1;
    wire queue_double = queue_count >= 3'd2;

    // output register
    reg        second_valid;
    reg  [8:0] first_slot;
    reg  [8:0] second_slot;

    wire load = ~notice_valid | notice_grant;
    wire merge = ~load & slot_valid & ~second_valid & queue_empty;
    wire push = slot_valid & (load ? queue_double : ~merge);
    wire [1:0] pop_count = load ? (queue_double ? 2'd2 : {1'b0, queue_single}) : 2'd0;

    generate
        for (e = 0; e < 4; e = e + 1) begin : gen_entry
            localparam [1:0] INDEX = e;

            wire write = push & (write_pointer == INDEX);
            wire entry_clk;
            reg  [8:0] stored;

            rob_clock_gate u_gate (
                .clk         (clk),
                .enable      (write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= new_slot;
            end

            assign entry[e] = stored;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            queue_count <= queue_count + {2'b00, push} - {1'b0, pop_count};
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + pop_count;
        end
    end

    // the two oldest slots, taken from the queue first
    wire [8:0] queue_first = entry[read_pointer];
    wire [8:0] queue_second = entry[read_pointer + 2'd1];

    wire       first_next_valid = ~queue_empty | slot_valid;
    wire [8:0] first_next = queue_empty ? new_slot : queue_first;
    wire       second_next_valid = queue_double | (queue_single & slot_valid);
    wire [8:0] second_next = queue_double ? queue_second : new_slot;

    wire output_clk;

    rob_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load | merge | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            notice_valid <= 1'b0;
            second_valid <= 1'b0;
        end else if (load) begin
            notice_valid <= first_next_valid;
            second_valid <= second_next_valid;
        end else begin
            second_valid <= second_valid | merge;
        end
    end

    // empty slots are sent as zero
    always @(posedge output_clk) begin
        if (!rst_n) begin
            first_slot <= 9'd0;
            second_slot <= 9'd0;
        end else if (load) begin
            first_slot <= {9{first_next_valid}} & first_next;
            second_slot <= {9{second_next_valid}} & second_next;
        end else begin
            second_slot <= new_slot;
        end
    end

    assign notice_data = {second_slot, second_valid, first_slot, notice_valid};
    assign notice_more = ~queue_empty;
    assign notice_count = queue_count;
    assign busy = notice_valid | ~queue_empty;

endmodule
