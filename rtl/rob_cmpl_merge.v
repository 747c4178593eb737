module rob_cmpl_merge (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire [7:0]    slice_valid,
    input  wire [7:0]    slice_more,
    input  wire [423:0]  slice_data,
    output reg  [7:0]    slice_grant,
    output reg           cmpl_valid,
    output wire [63:0]   cmpl_data,
    input  wire          cmpl_ready
);

    reg  [7:0]  last_grant;
    reg  [7:0]  last_lower;
    reg  [7:0]  masked_lower;
    reg  [7:0]  request_lower;
    wire [7:0]  priority_mask;
    wire [7:0]  request;
    wire [7:0]  masked;
    wire [7:0]  pick;
    wire [7:0]  grant;
    wire        grant_allowed;
    wire        arrive;
    wire        grant_gated_clk;
    wire [55:0] chain [0:3];
    wire [55:0] arrive_data;
    reg  [55:0] port_data;
    reg  [55:0] skid1_data;
    reg         skid1_valid;
    reg  [55:0] skid2_data;
    reg         skid2_valid;
    wire        take;
    wire        port_enable;
    wire        skid1_enable;
    wire        skid2_enable;
    wire        port_gated_clk;
    wire        skid1_gated_clk;
    wire        skid2_gated_clk;
    integer     index;

    assign arrive = |slice_grant;

    // Three places at the port: a grant is made only if one stays free after
    // counting the record in flight, so the grant never depends on cmpl_ready.
    assign grant_allowed = ~skid2_valid & ~(skid1_valid & arrive);

    // a slice granted last cycle competes again only with a second record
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
    assign grant = pick & {8{grant_allowed}};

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
            slice_grant <= grant;
        end
    end

    // the priority mask is decoded from the last grant in the next cycle
    always @(posedge grant_gated_clk) begin
        if (!reset_n) begin
            last_grant <= 8'h80;
        end else if (|grant) begin
            last_grant <= grant;
        end
    end

    // select chain, one stage per slice column, conn[2:0] set to the slice
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : gen_column
            localparam [2:0] NORTH = column;
            localparam [2:0] SOUTH = column + 4;
            wire [55:0] north_record;
            wire [55:0] south_record;
            wire [55:0] column_record;

            assign north_record = {slice_data[column * 53 +: 53], NORTH} & {56{slice_grant[column]}};
            assign south_record = {slice_data[(column + 4) * 53 +: 53], SOUTH} & {56{slice_grant[column + 4]}};
            assign column_record = north_record | south_record;

            if (column == 0) begin : gen_first
                assign chain[column] = column_record;
            end else begin : gen_next
                assign chain[column] = chain[column - 1] | column_record;
            end
        end
    endgenerate

    assign arrive_data = chain[3];

    // port register and two skid entries, oldest record in the port register
    assign take = cmpl_valid & cmpl_ready;

    // cmpl_ready reaches only these three gate enables
    assign port_enable = take | (~cmpl_valid & arrive) | ~reset_n;
    assign skid1_enable = (skid1_valid & cmpl_ready) | (~skid1_valid & cmpl_valid & arrive & ~cmpl_ready) | ~reset_n;
    assign skid2_enable = (skid2_valid & cmpl_ready) | (~skid2_valid & skid1_valid & arrive & ~cmpl_ready) | ~reset_n;

    rob_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_enable),
        .test_enable (scan_en),
        .gated_clk   (port_gated_clk)
    );

    rob_clock_gate u_skid1_gate (
        .clk         (clk),
        .enable      (skid1_enable),
        .test_enable (scan_en),
        .gated_clk   (skid1_gated_clk)
    );

    rob_clock_gate u_skid2_gate (
        .clk         (clk),
        .enable      (skid2_enable),
        .test_enable (scan_en),
        .gated_clk   (skid2_gated_clk)
    );

    always @(posedge port_gated_clk) begin
        if (!reset_n) begin
            cmpl_valid <= 1'b0;
        end else begin
            cmpl_valid <= skid1_valid | arrive;
        end
    end

    always @(posedge port_gated_clk) begin
        if (skid1_valid) begin
            port_data <= skid1_data;
        end else begin
            port_data <= arrive_data;
        end
    end

    always @(posedge skid1_gated_clk) begin
        if (!reset_n) begin
            skid1_valid <= 1'b0;
        end else begin
            skid1_valid <= ~skid1_valid | skid2_valid | arrive;
        end
    end

    always @(posedge skid1_gated_clk) begin
        if (skid2_valid) begin
            skid1_data <= skid2_data;
        end else begin
            skid1_data <= arrive_data;
        end
    end

    always @(posedge skid2_gated_clk) begin
        if (!reset_n) begin
            skid2_valid <= 1'b0;
        end else begin
            skid2_valid <= ~skid2_valid | arrive;
        end
    end

    always @(posedge skid2_gated_clk) begin
        skid2_data <= arrive_data;
    end

    assign cmpl_data = {8'h00, port_data};

endmodule
