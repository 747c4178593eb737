module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;
    reg reported = 1'b0;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    // An unknown enable keeps the clock low, so the flops behind the gate keep their unknown state
    // instead of taking the 0 to X edge as a rising edge.
    assign GCLK = CLK & (enable_latch === 1'b1);

    always @(posedge CLK) begin
        if (reset_xcheck_tb.checking && enable_latch !== 1'b0 && enable_latch !== 1'b1 && !reported) begin
            $display("FAIL clock gate %m: enable is %b at cycle %0d after the release", enable_latch,
                     reset_xcheck_tb.cycle);
            reported = 1'b1;
            reset_xcheck_tb.failures = reset_xcheck_tb.failures + 1;
        end
    end

endmodule
