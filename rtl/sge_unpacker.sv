// ============================================================================
// sge_unpacker.sv  Return flit decode onto the sector spine
// ============================================================================

module sge_unpacker (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 drain_active,

    // Receive register
    input  logic                 rx_valid,
    input  logic                 rx_sof,
    input  logic [511:0]         rx_data,

    // Sector spine, low half in index 0
    output logic [1:0]           spine_valid,
    output logic [1:0][2:0]      spine_lane,
    output logic [1:0][6:0]      spine_tag,
    output logic [511:0]         spine_data,

    // Drain drops, one bit a half
    output logic [1:0]           unpacker_dropped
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
    // Flit position
    // ========================================================================

    logic                        first_beat;
    logic                        later_beat;
    logic                        in_flit;
    logic [1:0]                  beat;
    logic [5:0][9:0]             held_tag;
    logic [5:0]                  held_valid;

    assign first_beat = rx_valid & rx_sof;
    assign later_beat = rx_valid & !rx_sof & in_flit;

    // A beat outside a flit has no header and is ignored
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_flit <= 1'b0;
            beat    <= 2'd0;
        end
        else if (first_beat) begin
            in_flit <= 1'b1;
            beat    <= 2'd1;
        end
        else if (later_beat) begin
            in_flit <= beat != 2'd3;
            beat    <= beat + 2'd1;
        end
    end

    // Header of sectors 1 to 6, held for beats 1 to 3
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            held_valid <= '0;
        end
        else if (first_beat) begin
            held_valid <= rx_data[332:327];
        end
    end

    logic                        header_clk;

    sge_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (first_beat),
        .scan_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
        held_tag <= rx_data[325:266];
    end

    // ========================================================================
    // Sector tags of this beat
    // ========================================================================

    logic [1:0]                  sector_valid;
    logic [1:0][9:0]             sector_tag;
    logic [1:0]                  pair_valid;
    logic [1:0][9:0]             pair_tag;

    // Beat b carries sectors 2b-1 and 2b, held at positions 2b-2 and 2b-1
    always_comb begin
        case (beat)
            2'd2: begin
                pair_valid = held_valid[3:2];
                pair_tag   = held_tag[3:2];
            end
            2'd3: begin
                pair_valid = held_valid[5:4];
                pair_tag   = held_tag[5:4];
            end
            default: begin
                pair_valid = held_valid[1:0];
                pair_tag   = held_tag[1:0];
            end
        endcase
    end

    // The tags follow the start flag alone and matter only with a valid bit
    always_comb begin
        sector_valid = 2'b00;
        sector_tag   = pair_tag;
        if (rx_sof) begin
            sector_tag[0] = rx_data[265:256];
        end
        if (first_beat) begin
            sector_valid[0] = rx_data[326];
        end
        else if (later_beat) begin
            sector_valid = pair_valid;
        end
    end

    // ========================================================================
    // Spine register
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            spine_valid      <= 2'b00;
            unpacker_dropped <= 2'd0;
        end
        else begin
            spine_valid      <= sector_valid & {2{!drain_active}};
            unpacker_dropped <= sector_valid & {2{drain_active}};
        end
    end

    always_ff @(posedge clk) begin
        spine_lane[0] <= sector_tag[0][9:7];
        spine_lane[1] <= sector_tag[1][9:7];
        spine_tag[0]  <= sector_tag[0][6:0];
        spine_tag[1]  <= sector_tag[1][6:0];
    end

    // Eight gates of 64 flops, each slice in order along the receive
    // register. One gate for all 512 took two buffer levels under it.
    for (genvar s = 0; s < 8; s++) begin : g_spine_slice
        logic                    slice_clk;
        logic [63:0]             slice;

        sge_clock_gate u_spine_gate (
            .clk         (clk),
            .enable      (rx_valid),
            .scan_enable (scan_en),
            .gated_clk   (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            slice <= rx_data[64*s +: 64];
        end

        assign spine_data[64*s +: 64] = slice;
    end

endmodule
