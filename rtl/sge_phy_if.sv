// ============================================================================
// sge_phy_if.sv  PHY interface registers and test-mode blocking
// ============================================================================

module sge_phy_if (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 scan_en,

    // Transmit beat from the packer
    input  logic                 tx_load,
    input  logic [7:0]           tx_load_valid,
    input  logic [7:0][6:0]      tx_load_tag,
    input  logic [7:0][34:0]     tx_load_sector,
    output logic                 tx_free,
    output logic                 tx_sent,
    output logic [7:0]           tx_sent_valid,

    // Receive beat to the unpacker
    output logic                 rx_valid,
    output logic                 rx_sof,
    output logic [511:0]         rx_data,

    // Configuration handshake, sideband clock
    input  logic                 cfg_req,
    output logic                 cfg_ack,
    output logic [31:0]          cfg_rdata,

    // PHY pins
    output logic                 phy_tx_valid,
    input  logic                 phy_tx_ready,
    output logic [511:0]         phy_tx_data,
    input  logic                 phy_rx_valid,
    input  logic                 phy_rx_sof,
    input  logic [511:0]         phy_rx_data,
    output logic                 phy_cfg_req,
    input  logic                 phy_cfg_ack,
    input  logic [31:0]          phy_cfg_rdata
);

    // ========================================================================
    // Reset
    // ========================================================================

    // The synchronized reset is registered once more here, so the reset port
    // reaches one flop of the unit. The unit enters and leaves reset one
    // cycle after the port.
    logic                        reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ========================================================================
    // Test-mode blocking
    // ========================================================================

    logic                        functional;
    logic                        tx_ready;

    assign functional  = !test_mode;
    assign tx_ready    = phy_tx_ready & functional;
    assign phy_cfg_req = cfg_req & functional;
    assign cfg_ack     = phy_cfg_ack & functional;
    assign cfg_rdata   = phy_cfg_rdata & {32{functional}};

    // ========================================================================
    // Transmit register
    // ========================================================================

    logic                        tx_valid;
    logic                        tx_valid_clk;
    logic                        tx_enable;
    logic [7:0]                  field_valid;
    logic [7:0][6:0]             field_tag;
    logic [7:0][34:0]            field_sector;

    assign tx_free = !tx_valid | tx_ready;
    assign tx_sent = tx_valid & tx_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tx_valid <= 1'b0;
        end
        else if (tx_load) begin
            tx_valid <= 1'b1;
        end
        else if (tx_ready) begin
            tx_valid <= 1'b0;
        end
    end

    // The gates stay open in reset so the field valid bits clear
    assign tx_enable = tx_load | !reset_n;

    // One gate for each field's tag and sector, which sit by that field's
    // pins, and one for the eight valid bits, which sit together elsewhere.
    // One gate for all 344 flops took two buffer levels under it.
    for (genvar r = 0; r < 8; r++) begin : g_tx_field
        logic                    field_clk;
        logic [6:0]              tag;
        logic [34:0]             sector;

        sge_clock_gate u_tx_gate (
            .clk         (clk),
            .enable      (tx_enable),
            .scan_enable (scan_en),
            .gated_clk   (field_clk)
        );

        always_ff @(posedge field_clk) begin
            tag    <= tx_load_tag[r];
            sector <= tx_load_sector[r];
        end

        assign field_tag[r]    = tag;
        assign field_sector[r] = sector;
    end

    sge_clock_gate u_tx_valid_gate (
        .clk         (clk),
        .enable      (tx_enable),
        .scan_enable (scan_en),
        .gated_clk   (tx_valid_clk)
    );

    always_ff @(posedge tx_valid_clk) begin
        if (!reset_n) begin
            field_valid <= '0;
        end
        else begin
            field_valid <= tx_load_valid;
        end
    end

    assign tx_sent_valid = field_valid;

    // ========================================================================
    // Transmit pins
    // ========================================================================

    // Field r carries lane r, so the lane part of the tag, the low address
    // bits and the two spare fields are constants
    always_comb begin
        phy_tx_data = '0;
        for (int r = 0; r < 8; r++) begin
            phy_tx_data[50*r +: 40]      = {field_sector[r], 5'b00000};
            phy_tx_data[50*r + 40 +: 10] = {3'(r), field_tag[r]};
            phy_tx_data[500 + r]         = field_valid[r];
        end
    end

    // The valid flop resets a cycle after the port, so the pin is also gated
    // by the synchronized reset, which falls with the port
    assign phy_tx_valid = tx_valid & functional & rst_n;

    // ========================================================================
    // Receive capture
    // ========================================================================

    logic                        rx_enable;

    // In test mode the valid and start flags capture zero and the data
    // register holds, so the black box's unknown outputs never reach a scan
    // chain. Holding saves a gate on each of the 512 data bits.
    assign rx_enable = phy_rx_valid & functional;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            rx_valid <= 1'b0;
            rx_sof   <= 1'b0;
        end
        else begin
            rx_valid <= phy_rx_valid & functional;
            rx_sof   <= phy_rx_sof & functional;
        end
    end

    // Eight gates of 64 flops, each slice in order along the receive pins.
    // One gate for all 512 took two buffer levels under it.
    for (genvar s = 0; s < 8; s++) begin : g_rx_slice
        logic                    slice_clk;
        logic [63:0]             slice;

        sge_clock_gate u_rx_gate (
            .clk         (clk),
            .enable      (rx_enable),
            .scan_enable (scan_en),
            .gated_clk   (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            slice <= phy_rx_data[64*s +: 64];
        end

        assign rx_data[64*s +: 64] = slice;
    end

endmodule
