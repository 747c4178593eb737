`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.vh"

    localparam PERIOD = 10.0;
    localparam CHECKED = 64;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    `include "scan_dut.vh"

    // both domains shift at the same rate and phase
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ring_clk = ~ring_clk;

    reg [CYCLES-1:0] sent [0:CHAINS-1];
    reg [CYCLES-1:0] seen [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer seed;
    integer failed;
    integer shifted;

    // data leaves scan_out on the falling edge, and new data is applied after it is sampled
    initial begin
        seed = 1;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
                sent[chain][cycle] = $random(seed);

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[chain];
                scan_in[chain] = sent[chain][cycle];
            end
        end

        failed = 0;
        shifted = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            check_chain(chain);
        if (failed == 0)
            $display("scan_shift: pass, %0d chains shift %0d flops exactly", CHAINS, shifted);
        else
            $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
        $finish;
    end

    // true when scan_out repeats scan_in after the given number of flops, for every bit observed
    function exact_shift(input integer which, input integer length, input integer invert);
        integer index;
        begin
            exact_shift = length > 0 && length <= CYCLES - CHECKED;
            for (index = length; exact_shift && index < CYCLES; index = index + 1)
                exact_shift = seen[which][index] === (sent[which][index - length] ^ invert[0]);
        end
    endfunction

    task check_chain(input integer which);
        integer length;
        integer invert;
        integer found_length;
        integer found_invert;
        integer index;
        integer unknown;
        begin
            length = traced_length[which];
            invert = traced_inversions[which] % 2;
            found_length = 0;
            found_invert = 0;
            if (length > 0 && exact_shift(which, length, invert)) begin
                found_length = length;
                found_invert = invert;
            end else begin
                for (index = 1; index <= CYCLES - CHECKED && found_length == 0; index = index + 1) begin
                    if (exact_shift(which, index, 0))
                        found_length = index;
                    else if (exact_shift(which, index, 1)) begin
                        found_length = index;
                        found_invert = 1;
                    end
                end
            end

            // an untraced chain is taken to be no longer than the longest traced one
            unknown = -1;
            for (index = (length > 0 ? length : CYCLES - 2 * CHECKED); index < CYCLES && unknown < 0;
                 index = index + 1)
                if (seen[which][index] !== 1'b0 && seen[which][index] !== 1'b1)
                    unknown = index;

            if (length > 0 && found_length == length && found_invert == invert) begin
                $display("chain %0d: %0d flops, %0s, as traced", which, length, invert ? "inverting" : "not inverting");
                shifted = shifted + length;
            end else begin
                failed = failed + 1;
                if (length <= 0)
                    $display("FAIL chain %0d: no chain traced in the netlist", which);
                else
                    $display("FAIL chain %0d: does not shift as traced, %0d flops, %0s", which, length,
                             invert ? "inverting" : "not inverting");
                if (found_length > 0)
                    $display("FAIL chain %0d: shifts through %0d flops, %0s", which, found_length,
                             found_invert ? "inverting" : "not inverting");
                else
                    $display("FAIL chain %0d: scan_out never repeats scan_in exactly", which);
                if (unknown >= 0)
                    $display("FAIL chain %0d: scan_out is %b at cycle %0d", which, seen[which][unknown], unknown);
            end
        end
    endtask

endmodule
