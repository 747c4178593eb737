module rob_clock_ctrl (
    input  wire       clk,
    input  wire       ring_clk,
    input  wire       rst_n,
    input  wire       ring_rst_n,
    input  wire       scan_en,
    input  wire       clock_force,
    input  wire [7:0] slice_busy,
    input  wire [7:0] slice_steer_hold,
    output wire [7:0] slice_clk,
    output wire [7:0] slice_reset_n,
    output reg        top_reset_n,
    output wire       ring_reset_n,
    output wire       core_reset_ring_n,
    output wire       ring_reset_core_n
);

    wire       core_reset_sync_n;
    reg        core_reset_stage_n;

    // reset synchronizers
    rob_sync u_core_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (rst_n),
        .data_out (core_reset_sync_n)
    );

    rob_sync u_ring_reset_sync (
        .clk      (ring_clk),
        .rst_n    (1'b1),
        .data_in  (ring_rst_n),
        .data_out (ring_reset_n)
    );

    rob_sync u_core_reset_ring_sync (
        .clk      (ring_clk),
        .rst_n    (1'b1),
        .data_in  (rst_n),
        .data_out (core_reset_ring_n)
    );

    rob_sync u_ring_reset_core_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (ring_rst_n),
        .data_out (ring_reset_core_n)
    );

    // core reset pipeline
    always @(posedge clk) begin
        core_reset_stage_n <= core_reset_sync_n;
    end

    // The last stage is copied beside each slice and once for the top. The
    // keep attribute stops synthesis from merging the copies into one flop.
    (* keep *)
    always @(posedge clk) begin
        top_reset_n <= core_reset_stage_n;
    end

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice
            reg  slice_stage_n;
            reg  gate_stage_n;
            wire root_enable;

            (* keep *)
            always @(posedge clk) begin
                slice_stage_n <= core_reset_stage_n;
            end

            // The slice registers its reset once more on its own gated clock,
            // so the root gate stays open for one edge after the release.
            (* keep *)
            always @(posedge clk) begin
                gate_stage_n <= slice_stage_n;
            end

            assign root_enable = slice_busy[slice]
                               | slice_steer_hold[slice]
                               | clock_force
                               | ~slice_stage_n
                               | ~gate_stage_n;

            rob_clock_gate u_root_gate (
                .clk         (clk),
                .enable      (root_enable),
                .test_enable (scan_en),
                .gated_clk   (slice_clk[slice])
            );

            assign slice_reset_n[slice] = slice_stage_n;
        end
    endgenerate

endmodule
