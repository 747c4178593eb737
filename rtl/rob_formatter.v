module rob_formatter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         scan_valid,
    input  wire [4:0]   scan_conn,
    input  wire [15:0]  scan_head,
    input  wire [2:0]   scan_count,
    input  wire [127:0] read_words,

    input  wire         cmpl_grant,
    output reg          cmpl_valid,
    output wire         cmpl_more,
    output reg  [52:0]  cmpl_data,

    output wire [4:0]   retired_count,
    output reg          retire_valid,
    output wire         busy
);

    localparam DEPTH = 16;

    genvar e;

    // ring words of the scan
    wire scan_retires = scan_valid & (scan_count != 3'd0);
    wire retire_clk;

    reg [4:0]   retire_conn;
    reg [15:0]  retire_head;
    reg [2:0]   retire_count;
    reg [127:0] retire_words;

    rob_clock_gate u_retire_gate (
        .clk         (clk),
        .enable      (scan_retires | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (retire_clk)
    );

    always @(posedge clk) begin
        retire_valid <= rst_n & scan_retires;
    end

    always @(posedge retire_clk) begin
        if (!rst_n) begin
            retire_count <= 3'd0;
        end else begin
            retire_count <= scan_count;
        end
    end

    always @(posedge retire_clk) begin
        retire_conn <= scan_conn;
        retire_head <= scan_head;
        retire_words <= read_words;
    end

    // signaled records of the scan, packed in seq order
    wire [3:0]  push;
    wire [52:0] record [0:3];

    assign push[0] = retire_valid & (retire_count > 3'd0) & retire_words[0];
    assign push[1] = retire_valid & (retire_count > 3'd1) & retire_words[32];
    assign push[2] = retire_valid & (retire_count > 3'd2) & retire_words[64];
    assign push[3] = retire_valid & (retire_count > 3'd3) & retire_words[96];

    assign record[0] = {retire_words[31:0], retire_head, retire_conn};
    assign record[1] = {retire_words[63:32], retire_head + 16'd1, retire_conn};
    assign record[2] = {retire_words[95:64], retire_head + 16'd2, retire_conn};
    assign record[3] = {retire_words[127:96], retire_head + 16'd3, retire_conn};

    wire [1:0] position [0:3];
    wire [2:0] total = {2'b00, push[0]} + {2'b00, push[1]} + {2'b00, push[2]} + {2'b00, push[3]};

    assign position[0] = 2'd0;
    assign position[1] = {1'b0, push[0]};
    assign position[2] = {1'b0, push[0]} + {1'b0, push[1]};
    assign position[3] = {1'b0, push[0]} + {1'b0, push[1]} + {1'b0, push[2]};

    wire [52:0] first_record = push[0] ? record[0] : push[1] ? record[1] : push[2] ? record[2] : record[3];

    // retired-entry queue
    reg  [4:0] queue_count;
    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;

    wire load = ~cmpl_valid | cmpl_grant;
    wire queue_empty = queue_count == 5'd0;
    wire direct = load & queue_empty & (total != 3'd0);
    wire pop = load & ~queue_empty;
    wire [2:0] queued = total - {2'b00, direct};

    // Records are rotated once by the write pointer, so entry i always takes
    // lane i mod 4 and needs no select of its own.
    wire [3:0]  to_queue;
    wire [1:0]  lane [0:3];
    wire [52:0] lane_record [0:3];

    generate
        for (e = 0; e < 4; e = e + 1) begin : gen_lane
            localparam [1:0] LANE = e;

            assign to_queue[e] = push[e] & ~(direct & (position[e] == 2'd0));
            assign lane[e] = position[e] - {1'b0, direct} + write_pointer[1:0];

            wire [3:0] take;

            assign take[0] = to_queue[0] & (lane[0] == LANE);
            assign take[1] = to_queue[1] & (lane[1] == LANE);
            assign take[2] = to_queue[2] & (lane[2] == LANE);
            assign take[3] = to_queue[3] & (lane[3] == LANE);

            assign lane_record[e] = ({53{take[0]}} & record[0])
                                  | ({53{take[1]}} & record[1])
                                  | ({53{take[2]}} & record[2])
                                  | ({53{take[3]}} & record[3]);
        end
    endgenerate

    wire [52:0] entry [0:DEPTH-1];

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry
            localparam [3:0] INDEX = e;

            wire [3:0] offset = INDEX - write_pointer;
            wire       write = direct ? (offset < {1'b0, total} - 4'd1) : (offset < {1'b0, total});
            wire       entry_clk;
            reg  [52:0] stored;

            rob_clock_gate u_gate (
                .clk         (clk),
                .enable      (write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= lane_record[e % 4];
            end

            assign entry[e] = stored;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 5'd0;
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            queue_count <= queue_count + {2'b00, queued} - {4'd0, pop};
            write_pointer <= write_pointer + {1'b0, queued};
            read_pointer <= read_pointer + {3'd0, pop};
        end
    end

    // completion output register
    wire output_clk;

    rob_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (pop | direct | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge clk) begin
        cmpl_valid <= rst_n & (~load | pop | direct);
    end

    always @(posedge output_clk) begin
        if (!rst_n) begin
            cmpl_data <= 53'd0;
        end else begin
            cmpl_data <= pop ? entry[read_pointer] : first_record;
        end
    end

    assign cmpl_more = ~queue_empty;
    assign retired_count = queue_count;
    assign busy = retire_valid | ~queue_empty | cmpl_valid;

endmodule
