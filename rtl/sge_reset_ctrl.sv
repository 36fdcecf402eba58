// ============================================================================
// sge_reset_ctrl.sv  Reset synchronizers, cross-domain reset state, drain timer
// ============================================================================

module sge_reset_ctrl (
    input  logic        core_clk,
    input  logic        lite_clk,
    input  logic        sb_clk,
    input  logic        core_rst_n,
    input  logic        lite_rst_n,
    input  logic        sb_rst_n,
    input  logic        test_mode,

    output logic        core_rst_n_sync,
    output logic        lite_rst_n_sync,
    output logic        sb_rst_n_sync,

    output logic        lite_sees_core_reset,
    output logic        lite_sees_sb_reset,

    input  logic [15:0] drain_cycles,
    output logic        drain_active,
    output logic        drain_done
);

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    sge_reset_sync u_core_reset (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (core_rst_n_sync)
    );

    sge_reset_sync u_lite_reset (
        .clk         (lite_clk),
        .async_rst_n (lite_rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (lite_rst_n_sync)
    );

    sge_reset_sync u_sb_reset (
        .clk         (sb_clk),
        .async_rst_n (sb_rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (sb_rst_n_sync)
    );

    // ========================================================================
    // Reset state seen by the other domains
    // ========================================================================

    // The state is taken from a flop of its own domain, so another domain only learns of a
    // reset that this domain's flops saw. A raw pulse that falls between two edges is seen
    // by nobody.
    logic core_in_reset;
    logic sb_in_reset;

    always_ff @(posedge core_clk) begin
        core_in_reset <= !core_rst_n_sync;
    end

    always_ff @(posedge sb_clk) begin
        sb_in_reset <= !sb_rst_n_sync;
    end

    // These synchronizers are never reset, because the bridge must keep seeing the sideband
    // state through a lite reset.
    sge_sync u_core_to_lite (
        .clk   (lite_clk),
        .rst_n (1'b1),
        .d     (core_in_reset),
        .q     (lite_sees_core_reset)
    );

    sge_sync u_sb_to_lite (
        .clk   (lite_clk),
        .rst_n (1'b1),
        .d     (sb_in_reset),
        .q     (lite_sees_sb_reset)
    );

    // ========================================================================
    // Drain timer
    // ========================================================================

    logic [15:0] drain_count;
    logic        drain_pending;
    logic        drain_reset_n;

    // The timer takes a registered copy of the reset, as every core unit does,
    // so the drain covers DRAIN_CYCLES of the units' own cycles after release
    always_ff @(posedge core_clk) begin
        drain_reset_n <= core_rst_n_sync;
    end

    // The length is loaded in every cycle of the timer's reset, so the value at its release is
    // the one used. A lite reset returns the register to 1024 at its first lite edge, which is
    // what a release during that reset must use. drain_active is high for exactly the loaded
    // number of cycles after release, and drain_done follows in the cycle after it falls, also
    // for a length of zero.
    always_ff @(posedge core_clk) begin
        if (!drain_reset_n) begin
            drain_count   <= drain_cycles;
            drain_active  <= drain_cycles != 16'd0;
            drain_pending <= 1'b1;
            drain_done    <= 1'b0;
        end
        else begin
            if (drain_count != 16'd0) begin
                drain_count <= drain_count - 16'd1;
            end
            drain_active <= drain_count[15:1] != 15'd0;
            drain_done   <= drain_pending && !drain_active;
            if (!drain_active) begin
                drain_pending <= 1'b0;
            end
        end
    end

endmodule
