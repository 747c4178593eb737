module rob_issue_steer (
    input  wire          clk,
    input  wire          reset_n,
    input  wire [7:0]    slice_reset_n,
    input  wire          scan_en,
    input  wire          issue_valid,
    input  wire [56:0]   issue_data,
    output reg           issue_ready,
    input  wire [7:0]    slice_credit,
    output wire [7:0]    slice_valid,
    output wire [431:0]  slice_data
);

    reg  [56:0] port_data;
    reg         port_valid;
    reg  [56:0] skid_data;
    reg         skid_valid;
    wire [7:0]  credit_available;
    wire [7:0]  send;
    wire        port_leave;
    wire        port_free;
    wire        take;
    wire        skid_load;
    wire        skid_valid_next;
    wire        port_gated_clk;
    wire        skid_gated_clk;
    wire [53:0] port_record;

    // a record leaves the port register when its slice has a credit
    assign take = issue_valid & issue_ready;
    assign port_leave = |send;
    assign port_free = ~port_valid | port_leave;
    assign skid_load = take & port_valid & ~port_leave;
    assign skid_valid_next = skid_valid ? ~port_leave : skid_load;

    // port register
    rob_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_free | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (port_gated_clk)
    );

    // The data hold while no record arrives, so that idle inputs do not toggle the
    // steering buses. The hold stays off the gate enable, which is the slower path.
    always @(posedge port_gated_clk) begin
        if (skid_valid) begin
            port_data <= skid_data;
        end else if (issue_valid) begin
            port_data <= issue_data;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            port_valid <= 1'b0;
        end else if (port_free) begin
            port_valid <= skid_valid | take;
        end
    end

    // skid entry
    rob_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (skid_gated_clk)
    );

    always @(posedge skid_gated_clk) begin
        skid_data <= issue_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    // ready falls when the port register and the skid entry are both full
    always @(posedge clk) begin
        if (!reset_n) begin
            issue_ready <= 1'b0;
        end else begin
            issue_ready <= ~skid_valid_next;
        end
    end

    // slice record without the slice number and the reserved bits
    assign port_record = {port_data[56:25], port_data[24], port_data[23:8], port_data[7:3]};

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice
            localparam [2:0] SLICE_NUMBER = slice;
            wire        credit_gated_clk;
            wire        steer_gated_clk;
            reg  [2:0]  credit_count;
            reg         steer_valid;
            reg  [53:0] steer_data;

            // send to the slice addressed by conn[2:0] while it has a credit
            assign credit_available[slice] = |credit_count;
            assign send[slice] = port_valid & (port_data[2:0] == SLICE_NUMBER) & credit_available[slice];

            // credit counter
            rob_clock_gate u_credit_gate (
                .clk         (clk),
                .enable      (send[slice] | slice_credit[slice] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (credit_gated_clk)
            );

            always @(posedge credit_gated_clk) begin
                if (!reset_n) begin
                    credit_count <= 3'd6;
                end else if (send[slice] & ~slice_credit[slice]) begin
                    credit_count <= credit_count - 3'd1;
                end else if (~send[slice] & slice_credit[slice]) begin
                    credit_count <= credit_count + 3'd1;
                end
            end

            // steering register beside the slice
            rob_clock_gate u_steer_gate (
                .clk         (clk),
                .enable      (send[slice] | steer_valid | ~slice_reset_n[slice]),
                .test_enable (scan_en),
                .gated_clk   (steer_gated_clk)
            );

            always @(posedge steer_gated_clk) begin
                if (!slice_reset_n[slice]) begin
                    steer_valid <= 1'b0;
                end else begin
                    steer_valid <= send[slice];
                end
            end

            always @(posedge steer_gated_clk) begin
                steer_data <= port_record;
            end

            assign slice_valid[slice] = steer_valid;
            assign slice_data[slice * 54 +: 54] = steer_data;
        end
    endgenerate

endmodule
