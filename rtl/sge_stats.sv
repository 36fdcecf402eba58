// ============================================================================
// sge_stats.sv  Statistics counters and interrupt status
// ============================================================================

module sge_stats (
    input  logic        core_clk,
    input  logic        core_rst_n,

    // Events
    input  logic        desc_accepted,
    input  logic        desc_rejected,
    input  logic        framing_error,
    input  logic        vector_sent,
    input  logic [3:0]  sector_requests,
    input  logic [7:0]  lane_returned,
    input  logic [7:0]  lane_dropped,
    input  logic [7:0]  lane_reread,
    input  logic [7:0]  lane_retry,
    input  logic [1:0]  unpacker_dropped,
    input  logic        drain_done,

    // Register block, lite_clk flops
    input  logic        stats_clear,
    input  logic [3:0]  irq_clear,
    input  logic [3:0]  stats_select,
    output logic [31:0] stats_rdata,
    output logic [3:0]  irq_status
);

    // Counter numbers, in register order
    localparam int DESC_ACCEPTED   = 0;
    localparam int DESC_REJECTED   = 1;
    localparam int FRAMING_ERRORS  = 2;
    localparam int SECTOR_REQUESTS = 3;
    localparam int SECTOR_RETURNS  = 4;
    localparam int RETURNS_DROPPED = 5;
    localparam int SECTOR_REREADS  = 6;
    localparam int RETRIES         = 7;
    localparam int VECTORS_OUT     = 8;
    localparam int COUNTERS        = 9;

    // ========================================================================
    // Lite pulses
    // ========================================================================

    // A lite pulse lasts two core cycles. Only its first cycle acts, so an event in the
    // second cycle is counted, and sets its status bit, after the clear.
    logic       stats_clear_last;
    logic [3:0] irq_clear_last;
    logic       clear;
    logic [3:0] status_clear;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            stats_clear_last <= 1'b0;
            irq_clear_last   <= 4'd0;
        end
        else begin
            stats_clear_last <= stats_clear;
            irq_clear_last   <= irq_clear;
        end
    end

    assign clear        = stats_clear && !stats_clear_last;
    assign status_clear = irq_clear & ~irq_clear_last;

    // ========================================================================
    // Increments
    // ========================================================================

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [3:0] total;
        total = 4'd0;
        for (int i = 0; i < 8; i++) begin
            total = total + {3'd0, bits[i]};
        end
        return total;
    endfunction

    logic [3:0] increment      [COUNTERS];
    logic [3:0] increment_next [COUNTERS];

    assign increment_next[DESC_ACCEPTED]   = {3'd0, desc_accepted};
    assign increment_next[DESC_REJECTED]   = {3'd0, desc_rejected};
    assign increment_next[FRAMING_ERRORS]  = {3'd0, framing_error};
    assign increment_next[SECTOR_REQUESTS] = sector_requests;
    assign increment_next[SECTOR_RETURNS]  = count_ones(lane_returned);
    assign increment_next[RETURNS_DROPPED] = count_ones(lane_dropped) + {3'd0, unpacker_dropped[0]} + {3'd0, unpacker_dropped[1]};
    assign increment_next[SECTOR_REREADS]  = count_ones(lane_reread);
    assign increment_next[RETRIES]         = count_ones(lane_retry);
    assign increment_next[VECTORS_OUT]     = {3'd0, vector_sent};

    // The increment is registered before the add. A clear drops the increment of its own
    // cycle, which is the event that the clear must not count.
    always_ff @(posedge core_clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (!core_rst_n || clear) begin
                increment[i] <= 4'd0;
            end
            else begin
                increment[i] <= increment_next[i];
            end
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    logic [31:0] counter [COUNTERS];

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (!core_rst_n || clear) begin
                counter[i] <= 32'd0;
            end
            else begin
                counter[i] <= counter[i] + {28'd0, increment[i]};
            end
        end
    end

    // ========================================================================
    // Interrupt status
    // ========================================================================

    logic [3:0] status_set;

    // Bits: REJECT, FRAMING, DROPPED, DRAIN_DONE
    assign status_set = {drain_done, (|lane_dropped) || (|unpacker_dropped), framing_error, desc_rejected};

    // An event wins over a clear of the same cycle
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            irq_status <= 4'd0;
        end
        else begin
            irq_status <= (irq_status & ~status_clear) | status_set;
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        for (int i = 0; i < COUNTERS; i++) begin
            if (stats_select == 4'(i)) begin
                read_value = counter[i];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            stats_rdata <= 32'd0;
        end
        else begin
            stats_rdata <= read_value;
        end
    end

endmodule
