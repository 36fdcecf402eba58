// ============================================================================
// scan_chain_check.sv  Pattern source and output check of one chain
// ============================================================================

`timescale 1ns/1ps

module scan_chain_check #(
    parameter string       NAME = "chain",
    parameter int unsigned SEED = 1
) (
    input  logic        clk,
    input  logic        shifting,
    input  logic        report,
    output logic        scan_in,
    input  logic        scan_out,
    output int unsigned length,
    output bit          passed
);

    int unsigned invert;
    int unsigned state;
    int unsigned cycle;
    int unsigned compared;
    int unsigned mismatches;
    int          first_mismatch;
    logic        sent[$];
    logic        expected;

    initial begin
        if (!$value$plusargs($sformatf("%s_length=%%d", NAME), length) ||
            !$value$plusargs($sformatf("%s_invert=%%d", NAME), invert)) begin
            $fatal(1, "SCAN ERROR %s: no +%s_length or +%s_invert", NAME, NAME, NAME);
        end
        state          = SEED * 32'h9E37_79B9 + 32'h1234_5678;
        cycle          = 0;
        compared       = 0;
        mismatches     = 0;
        first_mismatch = -1;
        passed         = 1'b0;
        scan_in        = 1'b0;
    end

    // The output seen at cycle t left the input at cycle t - length, so every
    // compared bit also checks the chain's length
    always @(negedge clk) begin
        if (shifting) begin
            if (cycle >= length) begin
                expected = sent[cycle - length] ^ invert[0];
                compared++;
                if (scan_out !== expected) begin
                    mismatches++;
                    if (first_mismatch < 0) begin
                        first_mismatch = cycle;
                        $display("SCAN MISMATCH %s cycle %0d: out %b, expected %b", NAME, cycle, scan_out, expected);
                    end
                end
            end

            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            scan_in = state[0];
            sent.push_back(state[0]);
            cycle++;
        end
    end

    // Result line
    always @(posedge report) begin
        passed = mismatches == 0 && compared > length;
        $display("SCAN CHAIN %s  length %0d  invert %0d  shifted %0d  compared %0d  mismatches %0d  %s",
                 NAME, length, invert, cycle, compared, mismatches, passed ? "PASS" : "FAIL");
    end

endmodule
