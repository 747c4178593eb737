module rob_regs (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        core_reset_n,
    input  wire        ring_reset_n,
    input  wire        core_reset_ring_n,
    input  wire        ring_reset_core_n,
    input  wire        scan_en,
    input  wire        ring_in_strobe,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_strobe,
    output wire [15:0] ring_out_data,
    input  wire [15:0] slice_done_drop,
    input  wire [7:0]  slice_issue_drop,
    output wire        clock_force
);

    wire        crossing_reset_n;
    wire        request;
    wire        request_synced;
    wire [1:0]  request_address;
    wire        request_write;
    wire [15:0] request_data;
    wire        acknowledge;
    wire        acknowledge_synced;
    wire [15:0] read_data;

    // either reset clears the core half of the crossing
    assign crossing_reset_n = core_reset_n & ring_reset_core_n;

    rob_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .reset_n         (ring_reset_n),
        .core_reset_n    (core_reset_ring_n),
        .scan_en         (scan_en),
        .ring_in_strobe  (ring_in_strobe),
        .ring_in_data    (ring_in_data),
        .ring_out_strobe (ring_out_strobe),
        .ring_out_data   (ring_out_data),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_data    (request_data),
        .acknowledge     (acknowledge_synced),
        .read_data       (read_data)
    );

    // request and acknowledge crossing, address and data held by the handshake
    rob_sync u_request_sync (
        .clk      (clk),
        .rst_n    (crossing_reset_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    rob_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    rob_core_regs u_core_regs (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .crossing_reset_n (crossing_reset_n),
        .scan_en          (scan_en),
        .request          (request_synced),
        .request_address  (request_address),
        .request_write    (request_write),
        .request_data     (request_data),
        .acknowledge      (acknowledge),
        .read_data        (read_data),
        .slice_done_drop  (slice_done_drop),
        .slice_issue_drop (slice_issue_drop),
        .clock_force      (clock_force)
    );

endmodule
