// ============================================================================
// scan_lane_tb.sv  Scan shift of the lane netlist, four chains
// ============================================================================

`timescale 1ns/1ps

module scan_lane_tb;

    localparam real SHIFT_PERIOD = 10.0;
    localparam int  CHAINS       = 4;

    logic        core_clk;
    logic        core_rst_n;
    logic        scan_en;
    logic        shifting;
    logic        report;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;

    int unsigned lengths [CHAINS];
    bit          results [CHAINS];
    int unsigned margin;
    int unsigned shift_reset;
    int unsigned longest;
    int unsigned shift_cycles;
    bit          passed;

    // ========================================================================
    // Lane netlist
    // ========================================================================

    // Functional inputs are held at 0. The lane has no test_mode pin.
    sge_lane dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .cfg_issue_enable  (1'b0),
        .idx_valid         (1'b0),
        .idx_data          (64'd0),
        .idx_desc_valid    (1'b0),
        .idx_desc_base     (40'd0),
        .idx_desc_count    (9'd0),
        .idx_desc_dest     (8'd0),
        .idx_desc_id       (8'd0),
        .idx_desc_size     (2'd0),
        .out_pull          (1'b0),
        .req_credit        (1'b0),
        .ret_valid         (1'b0),
        .ret_tag           (7'd0),
        .ret_data          (256'd0),
        .ret_retry_valid   (1'b0),
        .ret_retry_tag     (7'd0),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ========================================================================
    // Chains
    // ========================================================================

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        scan_chain_check #(
            .NAME ($sformatf("scan_in%0d", chain)),
            .SEED (chain + 1)
        ) u_check (
            .clk      (core_clk),
            .shifting (shifting),
            .report   (report),
            .scan_in  (scan_in[chain]),
            .scan_out (scan_out[chain]),
            .length   (lengths[chain]),
            .passed   (results[chain])
        );
    end

    // ========================================================================
    // Shift clock
    // ========================================================================

    initial begin
        core_clk = 1'b0;
        forever begin
            #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        core_rst_n = 1'b0;
        scan_en    = 1'b0;
        shifting   = 1'b0;
        report     = 1'b0;
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 64;
        end
        if (!$value$plusargs("shift_reset=%d", shift_reset)) begin
            shift_reset = 1;
        end

        // Reset with the clock running, then release
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (4) @(negedge core_clk);

        // Long enough for the longest chain's whole load to come out
        longest = 0;
        foreach (lengths[chain]) begin
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end
        shift_cycles = 2 * longest + margin;

        // In test mode the lane's reset follows the top's reset port, so the
        // shift runs with it released or, on request, asserted
        core_rst_n = shift_reset[0];
        scan_en    = 1'b1;
        @(negedge core_clk);
        #1 shifting = 1'b1;
        repeat (shift_cycles) @(negedge core_clk);
        #1 shifting = 1'b0;

        report = 1'b1;
        #1;
        passed = 1'b1;
        foreach (results[chain]) begin
            passed &= results[chain];
        end
        $display("SCAN %s lane, %0d chains, %0d shift cycles, resets %s",
                 passed ? "PASS" : "FAIL", CHAINS, shift_cycles, shift_reset[0] ? "released" : "asserted");
        if (!passed) begin
            $error("scan shift of the lane failed");
        end
        $finish;
    end

endmodule
