module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    // transparent while the clock is low
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
