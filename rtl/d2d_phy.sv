// ============================================================================
// d2d_phy.sv  Die-to-die PHY, black-box ports
// ============================================================================

// The PHY is a black box, so its inputs are unread and its outputs undriven
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNDRIVEN
module d2d_phy (
    input  logic         clk,
    input  logic         rst_n,

    // Transmit
    input  logic         tx_valid,
    output logic         tx_ready,
    input  logic [511:0] tx_data,

    // Receive
    output logic         rx_valid,
    output logic         rx_sof,
    output logic [511:0] rx_data,

    // Configuration port
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [8:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata
);

endmodule
// verilator lint_on UNDRIVEN
// verilator lint_on UNUSEDSIGNAL
