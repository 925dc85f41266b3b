// Scan shift through every chain of a gate netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    // Random bits shifted after the chains are full
    localparam int PATTERN_BITS = 1024;
    localparam int CYCLES = MAX_LENGTH + PATTERN_BITS;
    localparam int REPORTED = 4;

    logic              scan_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    logic [CHAINS-1:0] sent [CYCLES];
    logic [31:0]       generator_state [CHAINS];
    int                compared [CHAINS];
    int                mismatches [CHAINS];

    scan_shift_dut u_dut (
        .scan_clk(scan_clk),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    // one xorshift generator per chain, so that no two chains carry the same bits
    function automatic logic next_bit(int chain);
        logic [31:0] state;
        state = generator_state[chain];
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        generator_state[chain] = state;
        return state[0];
    endfunction

    initial begin
        int failed;
        logic expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            generator_state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
            compared[chain] = 0;
            mismatches[chain] = 0;
        end

        // After clock edge n the last flop of a chain of length L holds the bit
        // sent before edge n - L + 1, inverted once for every scan flop.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[cycle][chain] = next_bit(chain);
            end
            scan_in = sent[cycle];
            #4;
            scan_clk = 1'b1;
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int origin;
                origin = cycle - CHAIN_LENGTH[chain] + 1;
                if (origin >= 0) begin
                    expected = sent[origin][chain] ^ CHAIN_INVERTS[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < REPORTED) begin
                            $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end
            end
            #1;
            scan_clk = 1'b0;
            #1;
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d: %3d flops, %4d bits compared, %4d mismatches", chain, CHAIN_LENGTH[chain],
                     compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
