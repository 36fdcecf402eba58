// ============================================================================
// sge_phy_cfg_bridge.sv  PHY configuration window, lite to sideband handshake
// ============================================================================

module sge_phy_cfg_bridge (
    // Lite side
    input  logic        lite_clk,
    input  logic        lite_rst_n,
    input  logic        lite_sees_sb_reset,

    input  logic        window_valid,
    input  logic        window_write,
    input  logic [8:0]  window_address,
    input  logic [31:0] window_wdata,
    output logic        window_ready,
    output logic        window_done,
    output logic        window_error,
    output logic [31:0] window_rdata,
    output logic        window_busy,

    // Sideband side
    input  logic        sb_clk,
    input  logic        sb_rst_n,

    output logic        cfg_req,
    output logic        cfg_we,
    output logic [8:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_ack,
    input  logic [31:0] cfg_rdata
);

    // ========================================================================
    // Lite side
    // ========================================================================

    logic        pending;
    logic        requested;
    logic        request;
    logic        request_write;
    logic [8:0]  request_address;
    logic [31:0] request_wdata;
    logic        acknowledge;
    logic        acknowledge_seen;
    logic [31:0] sb_rdata;
    logic        start;
    logic        complete;
    logic        abort;

    // A request starts only when the previous one is low and its acknowledge has fallen
    assign start    = pending && !requested && !request && !acknowledge_seen && !lite_sees_sb_reset;
    assign complete = pending && requested && acknowledge_seen;
    assign abort    = pending && lite_sees_sb_reset && !complete;

    assign window_ready = !pending;
    assign window_busy  = pending || request || acknowledge_seen;

    // Access state
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            pending      <= 1'b0;
            requested    <= 1'b0;
            window_done  <= 1'b0;
            window_error <= 1'b0;
        end
        else begin
            window_done  <= complete || abort;
            window_error <= abort;
            if (window_valid) begin
                pending <= 1'b1;
            end
            else if (complete || abort) begin
                pending <= 1'b0;
            end
            if (start) begin
                requested <= 1'b1;
            end
            else if (complete || abort) begin
                requested <= 1'b0;
            end
        end
    end

    // Read data is stable while the acknowledge is high
    always_ff @(posedge lite_clk) begin
        if (complete) begin
            window_rdata <= request_write ? 32'd0 : sb_rdata;
        end
        else if (abort) begin
            window_rdata <= 32'd0;
        end
    end

    // The request is not cleared by the lite reset. A request that the sideband may already
    // have seen is held until its acknowledge comes and is then dropped unanswered, so a new
    // access can never be started on a stale acknowledge or on a request cut short.
    // The sideband reset clears it, and at power-on that reset must come with the lite one.
    always_ff @(posedge lite_clk) begin
        if (lite_sees_sb_reset || acknowledge_seen) begin
            request <= 1'b0;
        end
        else if (start) begin
            request <= 1'b1;
        end
    end

    // Request fields, held while the request is high
    always_ff @(posedge lite_clk) begin
        if (start) begin
            request_write   <= window_write;
            request_address <= window_address;
            request_wdata   <= window_wdata;
        end
    end

    // Not reset, so that the acknowledge of a request left by a lite reset is still seen
    sge_sync u_acknowledge_sync (
        .clk   (lite_clk),
        .rst_n (1'b1),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // ========================================================================
    // Sideband side
    // ========================================================================

    logic request_seen;
    logic sb_start;

    sge_sync u_request_sync (
        .clk   (sb_clk),
        .rst_n (sb_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    assign sb_start = request_seen && !cfg_req && !acknowledge;

    // PHY access, then acknowledge until the request falls
    always_ff @(posedge sb_clk) begin
        if (!sb_rst_n) begin
            cfg_req     <= 1'b0;
            cfg_we      <= 1'b0;
            cfg_addr    <= 9'd0;
            acknowledge <= 1'b0;
        end
        else begin
            if (sb_start) begin
                cfg_req  <= 1'b1;
                cfg_we   <= request_write;
                cfg_addr <= request_address;
            end
            else if (cfg_req && cfg_ack) begin
                cfg_req <= 1'b0;
            end
            if (cfg_req && cfg_ack) begin
                acknowledge <= 1'b1;
            end
            else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Sideband data
    always_ff @(posedge sb_clk) begin
        if (sb_start) begin
            cfg_wdata <= request_wdata;
        end
        if (cfg_req && cfg_ack) begin
            sb_rdata <= cfg_rdata;
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // No request without a pending access
    property request_has_access;
        @(posedge lite_clk) disable iff (!lite_rst_n)
        $rose(request) |-> $past(pending && !requested);
    endproperty
    assert property (request_has_access);

    // A new request starts only on an idle handshake
    property request_on_idle;
        @(posedge lite_clk) disable iff (!lite_rst_n)
        $rose(request) |-> $past(!acknowledge_seen);
    endproperty
    assert property (request_on_idle);

    // One completion per request, on a live request
    property completion_on_request;
        @(posedge lite_clk) disable iff (!lite_rst_n)
        complete |-> request;
    endproperty
    assert property (completion_on_request);

    property one_completion;
        @(posedge lite_clk) disable iff (!lite_rst_n)
        complete |=> !requested;
    endproperty
    assert property (one_completion);

    // An acknowledge answers a live request. The check waits for the lite
    // reset too, because the synchronizer's flops hold any value before it.
    property acknowledge_on_request;
        @(posedge lite_clk) disable iff (!lite_rst_n || lite_sees_sb_reset)
        $rose(acknowledge_seen) |-> request;
    endproperty
    assert property (acknowledge_on_request);

    // Fields held while an access waits to start. The write data is the
    // register block's held write data, which a later write may replace
    // while a read waits, so it counts for a write only.
    property fields_stable;
        @(posedge lite_clk) disable iff (!lite_rst_n)
        pending && !requested && !$past(window_valid) |->
            $stable(window_write) && $stable(window_address)
            && (!window_write || $stable(window_wdata));
    endproperty
    assert property (fields_stable);

    // No access offered while one is pending
    property one_access;
        @(posedge lite_clk) disable iff (!lite_rst_n)
        window_valid |-> !pending;
    endproperty
    assert property (one_access);

    // Sideband: a PHY request only for a request of the lite side
    property phy_request_has_request;
        @(posedge sb_clk) disable iff (!sb_rst_n)
        $rose(cfg_req) |-> $past(request_seen);
    endproperty
    assert property (phy_request_has_request);

    // Sideband: one acknowledge per request, raised only by the PHY's acknowledge
    property acknowledge_from_phy;
        @(posedge sb_clk) disable iff (!sb_rst_n)
        $rose(acknowledge) |-> $past(cfg_req && cfg_ack);
    endproperty
    assert property (acknowledge_from_phy);

    property one_phy_request;
        @(posedge sb_clk) disable iff (!sb_rst_n)
        $rose(cfg_req) |-> !acknowledge;
    endproperty
    assert property (one_phy_request);

    // Sideband: the PHY request falls in the cycle after its acknowledge
    property request_drops_after_ack;
        @(posedge sb_clk) disable iff (!sb_rst_n)
        cfg_req && cfg_ack |=> !cfg_req;
    endproperty
    assert property (request_drops_after_ack);

endmodule
