// ============================================================================
// sge_return_select.sv  Returned sector select for one pair of lanes
// ============================================================================

module sge_return_select #(
    parameter logic [1:0]        PAIR = 2'd0
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // Sector spine, low half in index 0
    input  logic [1:0]           spine_valid,
    input  logic [1:0][2:0]      spine_lane,
    input  logic [1:0][6:0]      spine_tag,
    input  logic [511:0]         spine_data,

    // Lanes 2*PAIR and 2*PAIR+1
    output logic [1:0]           ret_valid,
    output logic [1:0][6:0]      ret_tag,
    output logic [1:0][255:0]    ret_data,
    output logic [1:0]           ret_retry_valid,
    output logic [1:0][6:0]      ret_retry_tag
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

    logic [255:0]                low_data;
    logic [255:0]                high_data;
    logic [1:0]                  low_match;
    logic [1:0]                  high_match;
    logic [1:0]                  hold_full;
    logic [1:0][6:0]             hold_tag;
    logic [1:0][255:0]           hold_data;
    logic [1:0]                  deliver;
    logic [1:0]                  hold_load;
    logic [1:0]                  retry;
    logic [1:0][6:0]             repeat_tag;
    logic [1:0]                  first_high;
    logic [1:0]                  hold_high;
    logic [1:0]                  take_low;

    assign low_data  = spine_data[255:0];
    assign high_data = spine_data[511:256];

    // Per-lane state is declared here, outside the loop, so that the checks
    // below see each lane's own copy in every simulator

    for (genvar j = 0; j < 2; j++) begin : g_lane

        // ====================================================================
        // Sectors for this lane
        // ====================================================================

        assign low_match[j]  = spine_valid[0] & (spine_lane[0] == {PAIR, 1'(j)});
        assign high_match[j] = spine_valid[1] & (spine_lane[1] == {PAIR, 1'(j)});

        // The held sector goes first and an arriving one takes its place. A
        // second sector in one beat waits in the hold register, and a sector
        // that finds the hold taken goes back to the lane as a retry.
        assign deliver[j]   = hold_full[j] | low_match[j] | high_match[j];
        assign hold_load[j] = (hold_full[j] & (low_match[j] | high_match[j])) | (low_match[j] & high_match[j]);
        assign retry[j]     = hold_full[j] & low_match[j] & high_match[j];

        // Of a pair, the low half goes first, and is retried if the hold is
        // taken, unless it carries the lane's last retried tag. A retried
        // sector's re-request leaves beside the requests that refill its
        // neighbours' slots, so it can meet the same crowd again one round
        // trip later. The hold flag stays out of the choice, so the hold
        // register's data comes from the spine alone.
        assign first_high[j] = low_match[j] & high_match[j] & (spine_tag[0] == repeat_tag[j]);
        assign hold_high[j]  = high_match[j] & ~first_high[j];
        assign take_low[j]   = low_match[j] & ~first_high[j];

        // ====================================================================
        // Last retried tag
        // ====================================================================

        // Reset to slot 63, which a table of fewer than 64 slots never
        // uses. A valid bit instead would put a register on the return
        // path's count of stages that holds no sector.
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                repeat_tag[j] <= 7'h3f;
            end
            else if (retry[j]) begin
                repeat_tag[j] <= first_high[j] ? spine_tag[1] : spine_tag[0];
            end
        end

        // ====================================================================
        // Hold register
        // ====================================================================

        logic [255:0]            held;

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                hold_full[j] <= 1'b0;
            end
            else begin
                hold_full[j] <= hold_load[j];
            end
        end

        always_ff @(posedge clk) begin
            if (hold_load[j]) begin
                hold_tag[j] <= hold_high[j] ? spine_tag[1] : spine_tag[0];
            end
        end

        // Four gates of 64 flops each, on the same enable. One gate for all
        // 256 took more buffer levels than the flops, and led them by up to
        // 90 ps.
        for (genvar s = 0; s < 4; s++) begin : g_hold_slice
            logic                slice_clk;
            logic [63:0]         slice;

            sge_clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (hold_load[j]),
                .scan_enable (scan_en),
                .gated_clk   (slice_clk)
            );

            always_ff @(posedge slice_clk) begin
                slice <= hold_high[j] ? high_data[64*s +: 64] : low_data[64*s +: 64];
            end

            assign held[64*s +: 64] = slice;
        end

        assign hold_data[j] = held;

        // ====================================================================
        // Lane port registers
        // ====================================================================

        logic [255:0]            port_data;

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                ret_valid[j]       <= 1'b0;
                ret_retry_valid[j] <= 1'b0;
            end
            else begin
                ret_valid[j]       <= deliver[j];
                ret_retry_valid[j] <= retry[j];
            end
        end

        always_ff @(posedge clk) begin
            if (deliver[j]) begin
                ret_tag[j] <= hold_full[j] ? hold_tag[j] : (take_low[j] ? spine_tag[0] : spine_tag[1]);
            end
            if (retry[j]) begin
                ret_retry_tag[j] <= first_high[j] ? spine_tag[1] : spine_tag[0];
            end
        end

        // Split as the hold register
        for (genvar s = 0; s < 4; s++) begin : g_port_slice
            logic                slice_clk;
            logic [63:0]         slice;

            sge_clock_gate u_port_gate (
                .clk         (clk),
                .enable      (deliver[j]),
                .scan_enable (scan_en),
                .gated_clk   (slice_clk)
            );

            always_ff @(posedge slice_clk) begin
                slice <= hold_full[j] ? hold_data[j][64*s +: 64] : (take_low[j] ? low_data[64*s +: 64] : high_data[64*s +: 64]);
            end

            assign port_data[64*s +: 64] = slice;
        end

        assign ret_data[j] = port_data;

        // ====================================================================
        // Checks
        // ====================================================================

        // A held sector never waits a second cycle
        assert property (@(posedge clk) disable iff (!reset_n || !rst_n)
            hold_full[j] |=> ret_valid[j] && ret_tag[j] == $past(hold_tag[j]) && ret_data[j] == $past(hold_data[j]));

    end

endmodule
