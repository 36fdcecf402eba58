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
    // Reset
    // ========================================================================

    // The synchronized reset is registered once more here, so the reset port
    // reaches one flop of the unit. The unit enters and leaves reset one
    // cycle after the port.
    logic       reset_n;

    always_ff @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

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
        if (!reset_n) begin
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
            if (!reset_n || clear) begin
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

    // Each counter is four 8-bit pieces. The carry out of a piece is
    // registered and added to the next piece in the following cycle, so the
    // count is the pieces plus the carries in flight. At most one carry is in
    // flight, because the low piece cannot wrap twice within three cycles.
    logic [3:0][7:0] counter_piece [COUNTERS];
    logic [2:0]      counter_carry [COUNTERS];

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (!reset_n || clear) begin
                counter_piece[i] <= '0;
                counter_carry[i] <= '0;
            end
            else begin
                {counter_carry[i][0], counter_piece[i][0]} <= {1'b0, counter_piece[i][0]} + {5'd0, increment[i]};
                {counter_carry[i][1], counter_piece[i][1]} <= {1'b0, counter_piece[i][1]} + {8'd0, counter_carry[i][0]};
                {counter_carry[i][2], counter_piece[i][2]} <= {1'b0, counter_piece[i][2]} + {8'd0, counter_carry[i][1]};
                counter_piece[i][3]                        <= counter_piece[i][3] + {7'd0, counter_carry[i][2]};
            end
        end
    end

    for (genvar i = 0; i < COUNTERS; i++) begin : g_check
        assert property (@(posedge core_clk) disable iff (!reset_n || !core_rst_n) $onehot0(counter_carry[i]));
    end

    // ========================================================================
    // Interrupt status
    // ========================================================================

    logic [3:0] status_set;

    // Bits: REJECT, FRAMING, DROPPED, DRAIN_DONE
    assign status_set = {drain_done, (|lane_dropped) || (|unpacker_dropped), framing_error, desc_rejected};

    // An event wins over a clear of the same cycle
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            irq_status <= 4'd0;
        end
        else begin
            irq_status <= (irq_status & ~status_clear) | status_set;
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================

    // The chosen pieces and carries are registered, with the flags of the
    // full middle pieces, and the carry in flight is added in a second cycle.
    // The value read is the count as it stands one core cycle after the
    // select changes.
    logic [3:0][7:0] chosen_piece;
    logic [2:0]      chosen_carry;
    logic [3:0][7:0] read_piece;
    logic [2:0]      read_carry;
    logic [2:1]      read_full;
    logic [3:1]      carry_in;

    always_comb begin
        chosen_piece = '0;
        chosen_carry = '0;
        for (int i = 0; i < COUNTERS; i++) begin
            if (stats_select == 4'(i)) begin
                chosen_piece = counter_piece[i];
                chosen_carry = counter_carry[i];
            end
        end
    end

    always_ff @(posedge core_clk) begin
        read_piece   <= chosen_piece;
        read_carry   <= chosen_carry;
        read_full[1] <= &chosen_piece[1];
        read_full[2] <= &chosen_piece[2];
    end

    assign carry_in[1] = read_carry[0];
    assign carry_in[2] = read_carry[1] | (read_carry[0] & read_full[1]);
    assign carry_in[3] = read_carry[2] | (carry_in[2] & read_full[2]);

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            stats_rdata <= 32'd0;
        end
        else begin
            stats_rdata <= {read_piece[3] + {7'd0, carry_in[3]},
                            read_piece[2] + {7'd0, carry_in[2]},
                            read_piece[1] + {7'd0, carry_in[1]},
                            read_piece[0]};
        end
    end

endmodule
