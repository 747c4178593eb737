module rob_done_steer (
    input  wire          clk,
    input  wire          reset_n,
    input  wire [7:0]    slice_reset_n,
    input  wire          scan_en,
    input  wire          done0_valid,
    input  wire [23:0]   done0_data,
    input  wire          done1_valid,
    input  wire [23:0]   done1_data,
    output wire [7:0]    slice_done0_valid,
    output wire [167:0]  slice_done0_data,
    output wire [7:0]    slice_done1_valid,
    output wire [167:0]  slice_done1_data
);

    reg         accept;
    reg         port0_valid;
    reg  [23:0] port0_data;
    reg         port1_valid;
    reg  [23:0] port1_data;
    wire [20:0] port0_event;
    wire [20:0] port1_event;

    // Events are taken from the cycle in which issue_ready first rises, one
    // cycle after the top reset releases, so the port valids use their own
    // reset stage.
    always @(posedge clk) begin
        if (!reset_n) begin
            accept <= 1'b0;
        end else begin
            accept <= 1'b1;
        end
    end

    // port registers
    always @(posedge clk) begin
        if (!accept) begin
            port0_valid <= 1'b0;
            port1_valid <= 1'b0;
        end else begin
            port0_valid <= done0_valid;
            port1_valid <= done1_valid;
        end
    end

    // each port's data is clocked only with its valid, so idle inputs stay off the spine
    wire port0_gated_clk;
    wire port1_gated_clk;

    rob_clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (done0_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (port0_gated_clk)
    );

    rob_clock_gate u_port1_gate (
        .clk         (clk),
        .enable      (done1_valid | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (port1_gated_clk)
    );

    always @(posedge port0_gated_clk) begin
        port0_data <= done0_data;
    end

    always @(posedge port1_gated_clk) begin
        port1_data <= done1_data;
    end

    // local connection and seq
    assign port0_event = {port0_data[23:8], port0_data[7:3]};
    assign port1_event = {port1_data[23:8], port1_data[7:3]};

    // steering registers beside the slices
    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice
            localparam [2:0] SLICE_NUMBER = slice;
            wire        hit0;
            wire        hit1;
            wire        steer_gated_clk;
            reg         steer0_valid;
            reg         steer1_valid;
            reg  [20:0] steer0_data;
            reg  [20:0] steer1_data;

            assign hit0 = port0_valid & (port0_data[2:0] == SLICE_NUMBER);
            assign hit1 = port1_valid & (port1_data[2:0] == SLICE_NUMBER);

            rob_clock_gate u_steer_gate (
                .clk         (clk),
                .enable      (hit0 | hit1 | steer0_valid | steer1_valid | ~slice_reset_n[slice]),
                .test_enable (scan_en),
                .gated_clk   (steer_gated_clk)
            );

            always @(posedge steer_gated_clk) begin
                if (!slice_reset_n[slice]) begin
                    steer0_valid <= 1'b0;
                    steer1_valid <= 1'b0;
                end else begin
                    steer0_valid <= hit0;
                    steer1_valid <= hit1;
                end
            end

            always @(posedge steer_gated_clk) begin
                steer0_data <= port0_event;
                steer1_data <= port1_event;
            end

            assign slice_done0_valid[slice] = steer0_valid;
            assign slice_done1_valid[slice] = steer1_valid;
            assign slice_done0_data[slice * 21 +: 21] = steer0_data;
            assign slice_done1_data[slice * 21 +: 21] = steer1_data;
        end
    endgenerate

endmodule
