module rob_notice_merge (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire [7:0]    slice_valid,
    input  wire [7:0]    slice_more,
    input  wire [159:0]  slice_data,
    output reg  [7:0]    slice_grant,
    output reg           retire_valid,
    output wire [31:0]   retire_data
);

    reg  [7:0]  last_grant;
    reg  [7:0]  last_lower;
    reg  [7:0]  masked_lower;
    reg  [7:0]  request_lower;
    wire [7:0]  priority_mask;
    wire [7:0]  request;
    wire [7:0]  masked;
    wire [7:0]  pick;
    wire        arrive;
    wire        grant_gated_clk;
    wire        port_gated_clk;
    wire [25:0] chain [0:3];
    reg  [25:0] port_data;
    integer     index;

    assign arrive = |slice_grant;

    // a slice granted last cycle competes again only with a second notice
    assign request = slice_valid & (~slice_grant | slice_more);
    assign masked = request & priority_mask;

    // round-robin pick, lowest slice above the last grant first
    always @(*) begin
        last_lower[0] = 1'b0;
        masked_lower[0] = 1'b0;
        request_lower[0] = 1'b0;
        for (index = 1; index < 8; index = index + 1) begin
            last_lower[index] = last_lower[index - 1] | last_grant[index - 1];
            masked_lower[index] = masked_lower[index - 1] | masked[index - 1];
            request_lower[index] = request_lower[index - 1] | request[index - 1];
        end
    end

    assign priority_mask = last_lower;
    assign pick = (|masked) ? (masked & ~masked_lower) : (request & ~request_lower);

    // grant register
    rob_clock_gate u_grant_gate (
        .clk         (clk),
        .enable      ((|slice_valid) | arrive | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (grant_gated_clk)
    );

    always @(posedge grant_gated_clk) begin
        if (!reset_n) begin
            slice_grant <= 8'd0;
        end else begin
            slice_grant <= pick;
        end
    end

    // the priority mask is decoded from the last grant in the next cycle
    always @(posedge grant_gated_clk) begin
        if (!reset_n) begin
            last_grant <= 8'h80;
        end else if (|pick) begin
            last_grant <= pick;
        end
    end

    // select chain, one stage per slice column, conn[2:0] set to the slice
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : gen_column
            localparam [2:0] NORTH = column;
            localparam [2:0] SOUTH = column + 4;
            wire [9:0]  north_slot0;
            wire [9:0]  north_slot1;
            wire [9:0]  south_slot0;
            wire [9:0]  south_slot1;
            wire [25:0] north_notice;
            wire [25:0] south_notice;
            wire [25:0] column_notice;

            assign north_slot0 = slice_data[column * 20 +: 10];
            assign north_slot1 = slice_data[column * 20 + 10 +: 10];
            assign south_slot0 = slice_data[(column + 4) * 20 +: 10];
            assign south_slot1 = slice_data[(column + 4) * 20 + 10 +: 10];

            // an empty slot leaves the port as zeros
            assign north_notice = {
                {north_slot1[9:1], NORTH, north_slot1[0]} & {13{slice_grant[column] & north_slot1[0]}},
                {north_slot0[9:1], NORTH, north_slot0[0]} & {13{slice_grant[column] & north_slot0[0]}}
            };
            assign south_notice = {
                {south_slot1[9:1], SOUTH, south_slot1[0]} & {13{slice_grant[column + 4] & south_slot1[0]}},
                {south_slot0[9:1], SOUTH, south_slot0[0]} & {13{slice_grant[column + 4] & south_slot0[0]}}
            };
            assign column_notice = north_notice | south_notice;

            if (column == 0) begin : gen_first
                assign chain[column] = column_notice;
            end else begin : gen_next
                assign chain[column] = chain[column - 1] | column_notice;
            end
        end
    endgenerate

    // retire port register, loaded with zeros after each notice
    rob_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (arrive | retire_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (port_gated_clk)
    );

    always @(posedge port_gated_clk) begin
        if (!reset_n) begin
            retire_valid <= 1'b0;
        end else begin
            retire_valid <= arrive;
        end
    end

    always @(posedge port_gated_clk) begin
        port_data <= chain[3];
    end

    assign retire_data = {6'd0, port_data};

endmodule
