// ============================================================================
// scan_top_tb.sv  Scan shift of the top netlist with lane netlists
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb;

    import sge_phy_link_pkg::*;

    localparam real SHIFT_PERIOD = 10.0;
    localparam int  LANE_CHAINS  = 32;
    localparam int  TOP_CHAINS   = 3;

    logic        clk;
    logic        core_rst_n;
    logic        lite_rst_n;
    logic        sb_rst_n;
    logic        test_mode;
    logic        scan_en;
    logic        shifting;
    logic        report;
    logic [31:0] scan_lane_in;
    logic [31:0] scan_lane_out;
    logic [2:0]  scan_top_in;
    logic [2:0]  scan_top_out;

    int unsigned lengths [LANE_CHAINS + TOP_CHAINS];
    bit          results [LANE_CHAINS + TOP_CHAINS];
    int unsigned margin;
    int unsigned shift_reset;
    int unsigned longest;
    int unsigned shift_cycles;
    int unsigned phy_events;
    bit          passed;

    // ========================================================================
    // Top netlist
    // ========================================================================

    // In shift the three clocks run together at 10 ns. Functional inputs are
    // held idle.
    sge_top dut (
        .core_clk        (clk),
        .core_rst_n      (core_rst_n),
        .lite_clk        (clk),
        .lite_rst_n      (lite_rst_n),
        .sb_clk          (clk),
        .sb_rst_n        (sb_rst_n),
        .s_axis_tvalid   (1'b0),
        .s_axis_tready   (),
        .s_axis_tdata    (256'd0),
        .s_axis_tlast    (1'b0),
        .m_axis_tvalid   (),
        .m_axis_tready   (1'b1),
        .m_axis_tdata    (),
        .m_axis_tkeep    (),
        .m_axis_tlast    (),
        .m_axis_tdest    (),
        .m_axis_tid      (),
        .m_axis_tuser    (),
        .s_axil_awvalid  (1'b0),
        .s_axil_awready  (),
        .s_axil_awaddr   (12'd0),
        .s_axil_wvalid   (1'b0),
        .s_axil_wready   (),
        .s_axil_wdata    (32'd0),
        .s_axil_wstrb    (4'd0),
        .s_axil_bvalid   (),
        .s_axil_bready   (1'b1),
        .s_axil_bresp    (),
        .s_axil_arvalid  (1'b0),
        .s_axil_arready  (),
        .s_axil_araddr   (12'd0),
        .s_axil_rvalid   (),
        .s_axil_rready   (1'b1),
        .s_axil_rdata    (),
        .s_axil_rresp    (),
        .irq             (),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_lane_in    (scan_lane_in),
        .scan_lane_out   (scan_lane_out),
        .scan_top_in     (scan_top_in),
        .scan_top_out    (scan_top_out)
    );

    // ========================================================================
    // Chains
    // ========================================================================

    for (genvar chain = 0; chain < LANE_CHAINS; chain++) begin : g_lane_chain
        scan_chain_check #(
            .NAME ($sformatf("scan_lane_in%0d", chain)),
            .SEED (chain + 1)
        ) u_check (
            .clk      (clk),
            .shifting (shifting),
            .report   (report),
            .scan_in  (scan_lane_in[chain]),
            .scan_out (scan_lane_out[chain]),
            .length   (lengths[chain]),
            .passed   (results[chain])
        );
    end

    for (genvar chain = 0; chain < TOP_CHAINS; chain++) begin : g_top_chain
        scan_chain_check #(
            .NAME ($sformatf("scan_top_in%0d", chain)),
            .SEED (LANE_CHAINS + chain + 1)
        ) u_check (
            .clk      (clk),
            .shifting (shifting),
            .report   (report),
            .scan_in  (scan_top_in[chain]),
            .scan_out (scan_top_out[chain]),
            .length   (lengths[LANE_CHAINS + chain]),
            .passed   (results[LANE_CHAINS + chain])
        );
    end

    // ========================================================================
    // PHY pins in test mode
    // ========================================================================

    // Every change of either pin is seen, not only its value at a clock edge
    always @(dut.u_phy.tx_valid or dut.u_phy.cfg_req or test_mode) begin
        if (test_mode === 1'b1 && (dut.u_phy.tx_valid !== 1'b0 || dut.u_phy.cfg_req !== 1'b0)) begin
            phy_events++;
            if (phy_events <= 4) begin
                $display("SCAN PHY at %0.1f ns: tx_valid %b, cfg_req %b in test mode",
                         $realtime, dut.u_phy.tx_valid, dut.u_phy.cfg_req);
            end
        end
    end

    // ========================================================================
    // Clock
    // ========================================================================

    initial begin
        clk = 1'b0;
        forever begin
            #(SHIFT_PERIOD / 2.0) clk = ~clk;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        core_rst_n   = 1'b0;
        lite_rst_n   = 1'b0;
        sb_rst_n     = 1'b0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        shifting     = 1'b0;
        report       = 1'b0;
        phy_events   = 0;
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 64;
        end
        if (!$value$plusargs("shift_reset=%d", shift_reset)) begin
            shift_reset = 1;
        end

        // Power-on reset, all three together with the clocks running
        repeat (8) @(negedge clk);
        core_rst_n = 1'b1;
        lite_rst_n = 1'b1;
        sb_rst_n   = 1'b1;
        repeat (4) @(negedge clk);

        // Test mode first, then the shift enable. In test mode the reset ports
        // reach the logic directly, so the shift runs with them released or,
        // on request, asserted.
        test_mode = 1'b1;
        @(negedge clk);
        core_rst_n        = shift_reset[0];
        lite_rst_n        = shift_reset[0];
        sb_rst_n          = shift_reset[0];
        scan_en           = 1'b1;
        scan_shift_active = 1'b1;
        @(negedge clk);

        // Long enough for the longest chain's whole load to come out
        longest = 0;
        foreach (lengths[chain]) begin
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end
        shift_cycles = 2 * longest + margin;

        #1 shifting = 1'b1;
        repeat (shift_cycles) @(negedge clk);
        #1 shifting = 1'b0;
        scan_shift_active = 1'b0;

        report = 1'b1;
        #1;
        passed = 1'b1;
        foreach (results[chain]) begin
            passed &= results[chain];
        end
        $display("SCAN PHY tx_valid and cfg_req in test mode: %0d events, %0d model faults  %s",
                 phy_events, faults.size(), phy_events == 0 && faults.size() == 0 ? "PASS" : "FAIL");
        foreach (faults[index]) begin
            if (index < 4) begin
                $display("SCAN PHY model: %s", faults[index]);
            end
        end
        passed &= phy_events == 0 && faults.size() == 0;
        $display("SCAN %s top, %0d chains, %0d shift cycles, resets %s", passed ? "PASS" : "FAIL",
                 LANE_CHAINS + TOP_CHAINS, shift_cycles, shift_reset[0] ? "released" : "asserted");
        if (!passed) begin
            $error("scan shift of the top failed");
        end
        $finish;
    end

endmodule
