module rob_ring_bank (
    input  wire        clk,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    output wire [31:0] read_data
);

    fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (read | write),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
