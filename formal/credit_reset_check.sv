// ============================================================================
// credit_reset_check.sv  Lane 1 credit register against its reset-less mutant
// ============================================================================

module credit_reset_check (
    input logic core_clk,
    input logic core_rst_n,
    input logic test_mode
);

    logic       lane_reset_n;
    logic       lane_credit_in;
    logic [7:0] req_credit;

    // The exposed ports are the engine's own nets, named as the flattened
    // RTL names them
    sge_top dut (
        .core_clk                     (core_clk),
        .core_rst_n                   (core_rst_n),
        .test_mode                    (test_mode),
        .\g_lane[1].u_lane.reset_n    (lane_reset_n),
        .\g_lane[1].u_lane.credit_in  (lane_credit_in),
        .req_credit                   (req_credit)
    );

    // Mutant register, with its reset stuck inactive
    logic stale_credit_in;

    always @(posedge core_clk) begin
        stale_credit_in <= req_credit[1];
    end

    // Power-on reset, functional mode
    logic started = 1'b0;

    always @(posedge core_clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!core_rst_n);
        end
`ifndef TEST_MODE_FREE
        assume (!test_mode);
`endif
        if (started && lane_reset_n) begin
            assert (stale_credit_in == lane_credit_in);
        end
    end

endmodule
