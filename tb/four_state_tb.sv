// ============================================================================
// four_state_tb.sv  Control outputs known after reset, netlist from X
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    import sge_phy_link_pkg::*;

    localparam real CORE_PERIOD  = 0.943;
    localparam real SB_PERIOD    = 10.0;
    localparam real SB_OFFSET    = 3.1;
    localparam int  RESET_CYCLES = 8;
    localparam int  SETTLE       = 4;

    logic         core_clk;
    logic         lite_clk;
    logic         sb_clk;
    logic         core_rst_n;
    logic         lite_rst_n;
    logic         sb_rst_n;

    logic         s_axis_tready;
    logic         m_axis_tvalid;
    logic [255:0] m_axis_tdata;
    logic [31:0]  m_axis_tkeep;
    logic         m_axis_tlast;
    logic [7:0]   m_axis_tdest;
    logic [7:0]   m_axis_tid;
    logic         m_axis_tuser;
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic         s_axil_bvalid;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arready;
    logic         s_axil_rvalid;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         irq;
    logic [31:0]  scan_lane_out;
    logic [2:0]   scan_top_out;

    int unsigned  idle_cycles;
    int unsigned  samples;
    int unsigned  unknown_samples;
    int unsigned  reset_faults;
    int unsigned  data_unknown;
    int unsigned  unknown_at_start;
    bit           checking;
    bit           in_reset;

    // ========================================================================
    // Top netlist
    // ========================================================================

    // Functional mode with every input idle and both AXI masters ready
    sge_top dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .lite_clk        (lite_clk),
        .lite_rst_n      (lite_rst_n),
        .sb_clk          (sb_clk),
        .sb_rst_n        (sb_rst_n),
        .s_axis_tvalid   (1'b0),
        .s_axis_tready   (s_axis_tready),
        .s_axis_tdata    (256'd0),
        .s_axis_tlast    (1'b0),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (1'b1),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tdest    (m_axis_tdest),
        .m_axis_tid      (m_axis_tid),
        .m_axis_tuser    (m_axis_tuser),
        .s_axil_awvalid  (1'b0),
        .s_axil_awready  (s_axil_awready),
        .s_axil_awaddr   (12'd0),
        .s_axil_wvalid   (1'b0),
        .s_axil_wready   (s_axil_wready),
        .s_axil_wdata    (32'd0),
        .s_axil_wstrb    (4'd0),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (1'b1),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_arvalid  (1'b0),
        .s_axil_arready  (s_axil_arready),
        .s_axil_araddr   (12'd0),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (1'b1),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .irq             (irq),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_lane_in    (32'd0),
        .scan_lane_out   (scan_lane_out),
        .scan_top_in     (3'd0),
        .scan_top_out    (scan_top_out)
    );

    // ========================================================================
    // Checked outputs
    // ========================================================================

    // Handshakes, responses and the interrupt. Payload that a valid qualifies
    // and the scan outputs are only counted.
    localparam int CONTROLS = 15;

    logic [CONTROLS-1:0] controls;
    string               control_names [CONTROLS] = '{
        "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
        "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[0]", "s_axil_bresp[1]",
        "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[0]", "s_axil_rresp[1]",
        "irq", "u_phy.tx_valid", "u_phy.cfg_req"
    };

    assign controls = {dut.u_phy.cfg_req, dut.u_phy.tx_valid, irq,
                       s_axil_rresp, s_axil_rvalid, s_axil_arready,
                       s_axil_bresp, s_axil_bvalid, s_axil_wready, s_axil_awready,
                       m_axis_tlast, m_axis_tvalid, s_axis_tready};

    // Low while every domain is in reset
    localparam logic [CONTROLS-1:0] LOW_IN_RESET = 15'b111_0011_0011_1011;

    int unsigned first_unknown [CONTROLS];
    int unsigned unknown_count [CONTROLS];

    always @(negedge core_clk) begin
        if (checking) begin
            samples++;
            if ($isunknown(controls)) begin
                unknown_samples++;
            end
            for (int index = 0; index < CONTROLS; index++) begin
                if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
                    if (unknown_count[index] == 0) begin
                        first_unknown[index] = samples;
                    end
                    unknown_count[index]++;
                end else if (in_reset && LOW_IN_RESET[index] && controls[index] !== 1'b0) begin
                    reset_faults++;
                    if (reset_faults <= 4) begin
                        $display("FOUR-STATE %s is %b in reset at %0.3f ns", control_names[index], controls[index],
                                 $realtime);
                    end
                end
            end
            data_unknown += $countbits({m_axis_tdata, m_axis_tkeep, m_axis_tdest, m_axis_tid, m_axis_tuser,
                                        s_axil_rdata}, 1'bx, 1'bz) != 0;
        end
    end

    // ========================================================================
    // Clocks
    // ========================================================================

    // lite_clk has twice the core period with rising edges aligned, and
    // sb_clk runs apart from both
    initial begin
        core_clk = 1'b0;
        lite_clk = 1'b0;
        forever begin
            #(CORE_PERIOD / 2.0) core_clk = 1'b1;
            lite_clk = ~lite_clk;
            #(CORE_PERIOD / 2.0) core_clk = 1'b0;
        end
    end

    initial begin
        sb_clk = 1'b0;
        #(SB_OFFSET);
        forever begin
            #(SB_PERIOD / 2.0) sb_clk = ~sb_clk;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        checking        = 1'b0;
        in_reset        = 1'b0;
        samples         = 0;
        unknown_samples = 0;
        reset_faults    = 0;
        data_unknown    = 0;
        foreach (unknown_count[index]) begin
            unknown_count[index] = 0;
            first_unknown[index] = 0;
        end
        if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
            idle_cycles = 1500;
        end

        // Power-on: all three resets together with the clocks running. The
        // check starts once every domain has seen a few edges of its reset.
        core_rst_n = 1'b0;
        lite_rst_n = 1'b0;
        sb_rst_n   = 1'b0;
        #(0.2);
        unknown_at_start = $countbits(controls, 1'bx, 1'bz);
        repeat (SETTLE) @(posedge sb_clk);
        @(negedge core_clk);
        checking = 1'b1;
        in_reset = 1'b1;
        repeat (RESET_CYCLES - SETTLE) @(posedge sb_clk);

        // Released one domain at a time, between clock edges
        #(0.3);
        core_rst_n = 1'b1;
        in_reset   = 1'b0;
        #(1.7);
        lite_rst_n = 1'b1;
        #(4.4);
        sb_rst_n   = 1'b1;

        // Idle past the drain that follows a core reset
        repeat (idle_cycles) @(negedge core_clk);
        checking = 1'b0;
        report();
        $finish;
    end

    // ========================================================================
    // Report
    // ========================================================================

    function automatic void report();
        bit passed;
        passed = unknown_samples == 0 && reset_faults == 0 && faults.size() == 0 && samples > idle_cycles;
        for (int index = 0; index < CONTROLS; index++) begin
            $display("FOUR-STATE OUTPUT %s  unknown in %0d of %0d samples%s  %s", control_names[index],
                     unknown_count[index], samples,
                     unknown_count[index] != 0 ? $sformatf(", first at sample %0d", first_unknown[index]) : "",
                     unknown_count[index] == 0 ? "PASS" : "FAIL");
        end
        $display("FOUR-STATE %0d of %0d controls unknown before the first clock edge", unknown_at_start, CONTROLS);
        $display("FOUR-STATE payload outputs unknown in %0d of %0d samples (not judged)", data_unknown, samples);
        $display("FOUR-STATE %0d outputs not low in reset", reset_faults);
        foreach (faults[index]) begin
            if (index < 4) begin
                $display("FOUR-STATE PHY model: %s", faults[index]);
            end
        end
        $display("FOUR-STATE %s, %0d controls, %0d core cycles checked, %0d phy faults",
                 passed ? "PASS" : "FAIL", CONTROLS, samples, faults.size());
        if (!passed) begin
            $error("control outputs unknown after reset");
        end
    endfunction

endmodule
