module rob_ring_node (
    input  wire        ring_clk,
    input  wire        reset_n,
    input  wire        core_reset_n,
    input  wire        scan_en,
    input  wire        ring_in_strobe,
    input  wire [15:0] ring_in_data,
    output reg         ring_out_strobe,
    output reg  [15:0] ring_out_data,
    output reg         request,
    output wire [1:0]  request_address,
    output wire        request_write,
    output wire [15:0] request_data,
    input  wire        acknowledge,
    input  wire [15:0] read_data
);

    localparam CONNS = 28;
    localparam [3:0] NODE = 4'd0;
    localparam [15:0] ID_VALUE = 16'h0b50;
    localparam [15:0] CONFIG_VALUE = 8 * CONNS;

    localparam [1:0] STATUS_DONE = 2'd0;
    localparam [1:0] STATUS_RESET = 2'd1;
    localparam [1:0] STATUS_ERROR = 2'd2;

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_CAPTURE = 3'd1;
    localparam [2:0] STATE_DECODE = 3'd2;
    localparam [2:0] STATE_CORE = 3'd3;
    localparam [2:0] STATE_RESPOND = 3'd4;
    localparam [2:0] STATE_SEND = 3'd5;

    reg  [2:0]  state;
    reg         data_slot;
    reg         forward_data;
    reg         header_write;
    reg  [7:0]  header_address;
    reg  [15:0] payload;
    reg  [1:0]  response_status;
    reg  [15:0] response_value;
    wire        header_word;
    wire        data_word;
    wire        for_node;
    wire        take;
    wire        send_header;
    wire        send_data;
    wire        forward_header;
    wire        forward_word;
    wire        ring_register;
    wire        core_register;
    wire        read;
    wire        decode_done;
    wire        core_done;
    wire        response_load;
    reg  [1:0]  response_status_next;
    reg  [15:0] response_value_next;
    wire [15:0] response_header;
    wire        header_gated_clk;
    wire        payload_gated_clk;
    wire        response_gated_clk;

    // frame words: a header, then its data word in the next cycle
    assign header_word = ring_in_strobe & ~data_slot;
    assign data_word = ring_in_strobe & data_slot;
    assign for_node = ~ring_in_data[15] & (ring_in_data[11:8] == NODE);

    // A frame whose header meets either word of the response is lost whole.
    // The response waits for the data word of a frame being forwarded.
    assign send_header = (state == STATE_RESPOND) & ~(data_word & forward_data);
    assign send_data = (state == STATE_SEND);
    assign take = header_word & for_node & (state == STATE_IDLE);
    assign forward_header = header_word & ~take & ~send_header & ~send_data;
    assign forward_word = forward_header | (data_word & forward_data);

    always @(posedge ring_clk) begin
        if (!reset_n) begin
            data_slot <= 1'b0;
            forward_data <= 1'b0;
        end else begin
            data_slot <= header_word;
            forward_data <= forward_header;
        end
    end

    // A forwarded word leaves one cycle after it arrives, so ring_in reaches
    // the output register through the forward select and not a port register.
    // The path has most of the 5 ns ring period.
    assign response_header = {1'b1, header_write, response_status, NODE, header_address};

    always @(posedge ring_clk) begin
        if (!reset_n) begin
            ring_out_strobe <= 1'b0;
            ring_out_data <= 16'd0;
        end else if (send_data) begin
            ring_out_strobe <= 1'b1;
            ring_out_data <= response_value;
        end else if (send_header) begin
            ring_out_strobe <= 1'b1;
            ring_out_data <= response_header;
        end else if (forward_word) begin
            ring_out_strobe <= 1'b1;
            ring_out_data <= ring_in_data;
        end else begin
            ring_out_strobe <= 1'b0;
            ring_out_data <= 16'd0;
        end
    end

    // request capture
    rob_clock_gate u_header_gate (
        .clk         (ring_clk),
        .enable      (take | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (header_gated_clk)
    );

    always @(posedge header_gated_clk) begin
        header_write <= ring_in_data[14];
        header_address <= ring_in_data[7:0];
    end

    rob_clock_gate u_payload_gate (
        .clk         (ring_clk),
        .enable      ((state == STATE_CAPTURE) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (payload_gated_clk)
    );

    always @(posedge payload_gated_clk) begin
        payload <= ring_in_data;
    end

    // address decode
    assign ring_register = (header_address[7:1] == 7'h00);
    assign core_register = (header_address == 8'h10) | (header_address == 8'h11) | (header_address == 8'h12);
    assign read = ~header_write;

    // ring registers and unknown addresses answer at once, and so do core
    // registers while the core is seen in reset
    assign decode_done = (state == STATE_DECODE) & (~core_register | ~core_reset_n);
    assign core_done = (state == STATE_CORE) & (~core_reset_n | acknowledge);
    assign response_load = decode_done | core_done;

    always @(*) begin
        if (state == STATE_CORE) begin
            if (!core_reset_n) begin
                response_status_next = STATUS_RESET;
            end else begin
                response_status_next = STATUS_DONE;
            end
        end else if (ring_register) begin
            if (read) begin
                response_status_next = STATUS_DONE;
            end else begin
                response_status_next = STATUS_ERROR;
            end
        end else if (core_register) begin
            response_status_next = STATUS_RESET;
        end else begin
            response_status_next = STATUS_ERROR;
        end
    end

    always @(*) begin
        if (!read || response_status_next != STATUS_DONE) begin
            response_value_next = 16'd0;
        end else if (state == STATE_CORE) begin
            response_value_next = read_data;
        end else if (header_address[0]) begin
            response_value_next = CONFIG_VALUE;
        end else begin
            response_value_next = ID_VALUE;
        end
    end

    rob_clock_gate u_response_gate (
        .clk         (ring_clk),
        .enable      (response_load | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (response_gated_clk)
    );

    always @(posedge response_gated_clk) begin
        response_status <= response_status_next;
        response_value <= response_value_next;
    end

    // node state
    always @(posedge ring_clk) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take) begin
                        state <= STATE_CAPTURE;
                    end
                end
                STATE_CAPTURE: begin
                    if (data_word) begin
                        state <= STATE_DECODE;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_DECODE: begin
                    if (decode_done) begin
                        state <= STATE_RESPOND;
                    end else if (!acknowledge) begin
                        state <= STATE_CORE;
                    end
                end
                STATE_CORE: begin
                    if (core_done) begin
                        state <= STATE_RESPOND;
                    end
                end
                STATE_RESPOND: begin
                    if (send_header) begin
                        state <= STATE_SEND;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // A new request waits until the acknowledge of the last one has fallen.
    // A core reset abandons the request in flight.
    always @(posedge ring_clk) begin
        if (!reset_n) begin
            request <= 1'b0;
        end else if (state == STATE_DECODE) begin
            request <= ~decode_done & ~acknowledge;
        end else if (core_done) begin
            request <= 1'b0;
        end
    end

    assign request_address = header_address[1:0];
    assign request_write = header_write;
    assign request_data = payload;

endmodule
