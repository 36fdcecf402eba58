// ============================================================================
// sge_regs.sv  AXI4-Lite register block and interrupt
// ============================================================================

module sge_regs #(
    parameter int SLOTS = 48
) (
    input  logic        lite_clk,
    input  logic        lite_rst_n,

    // AXI4-Lite
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [11:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        irq,

    // Reset state of the other domains
    input  logic        lite_sees_core_reset,
    input  logic        lite_sees_sb_reset,

    // Core domain, timed paths
    input  logic        drain_active,
    input  logic [7:0]  lane_busy,
    output logic [15:0] drain_cycles,
    output logic        stats_clear,
    output logic [3:0]  irq_clear,
    output logic [3:0]  stats_select,
    input  logic [31:0] stats_rdata,
    input  logic [3:0]  irq_status,

    // PHY configuration window
    output logic        window_valid,
    output logic        window_write,
    output logic [8:0]  window_address,
    output logic [31:0] window_wdata,
    input  logic        window_ready,
    input  logic        window_done,
    input  logic        window_error,
    input  logic [31:0] window_rdata,
    input  logic        window_busy
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [9:0]  WORD_ID           = 10'h000;
    localparam logic [9:0]  WORD_CONTROL      = 10'h001;
    localparam logic [9:0]  WORD_STATUS       = 10'h002;
    localparam logic [9:0]  WORD_IRQ_STATUS   = 10'h003;
    localparam logic [9:0]  WORD_IRQ_ENABLE   = 10'h004;
    localparam logic [9:0]  WORD_DRAIN_CYCLES = 10'h005;
    localparam logic [9:0]  WORD_SLOTS        = 10'h006;
    localparam logic [9:0]  WORD_FIRST_COUNT  = 10'h008;
    localparam logic [9:0]  WORD_LAST_COUNT   = 10'h010;

    localparam logic [31:0] ID_VALUE          = 32'h5347_4501;
    localparam logic [15:0] DRAIN_RESET_VALUE = 16'd1024;
    localparam logic [1:0]  RESP_OKAY         = 2'b00;
    localparam logic [1:0]  RESP_SLVERR       = 2'b10;

    // Word decode, the word being address bits 11:2
    function automatic logic is_counter(input logic [9:0] word);
        return word >= WORD_FIRST_COUNT && word <= WORD_LAST_COUNT;
    endfunction

    function automatic logic is_mapped(input logic [9:0] word);
        return word[9] || is_counter(word) || word <= WORD_SLOTS;
    endfunction

    logic [3:0]  irq_enable;
    logic        window_free;

    assign window_free = window_ready && !window_valid;

    // ========================================================================
    // Write channel
    // ========================================================================

    logic        aw_ready;
    logic        w_ready;
    logic        b_valid;
    logic        aw_held;
    logic [11:0] aw_address;
    logic        w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        write_issued;
    logic        aw_taken;
    logic        w_taken;
    logic        b_taken;
    logic        aw_held_next;
    logic        w_held_next;
    logic        write_run;
    logic        write_to_window;
    logic        write_error;
    logic        write_local;

    // The handshake flops reset at the first lite edge of a reset, so the pins
    // are also gated by the synchronized reset, which falls with the port
    assign s_axil_awready = aw_ready && lite_rst_n;
    assign s_axil_wready  = w_ready && lite_rst_n;
    assign s_axil_bvalid  = b_valid && lite_rst_n;

    assign aw_taken = s_axil_awvalid && aw_ready;
    assign w_taken  = s_axil_wvalid && w_ready;
    assign b_taken  = b_valid && s_axil_bready;

    assign aw_held_next = aw_taken || (aw_held && !b_taken);
    assign w_held_next  = w_taken || (w_held && !b_taken);

    // Address and data both held, not yet carried out
    assign write_run       = aw_held && w_held && !write_issued;
    assign write_error     = aw_address[1:0] != 2'b00 || !is_mapped(aw_address[11:2]) || (aw_address[11] && w_strb != 4'hF);
    assign write_to_window = write_run && !write_error && aw_address[11];
    assign write_local     = write_run && (write_error || !aw_address[11]);

    always_ff @(posedge lite_clk) begin
        if (aw_taken) begin
            aw_address <= s_axil_awaddr;
        end
        if (w_taken) begin
            w_data <= s_axil_wdata;
            w_strb <= s_axil_wstrb;
        end
    end

    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            aw_ready       <= 1'b0;
            w_ready        <= 1'b0;
            aw_held        <= 1'b0;
            w_held         <= 1'b0;
            write_issued   <= 1'b0;
            b_valid        <= 1'b0;
            s_axil_bresp   <= RESP_OKAY;
        end
        else begin
            aw_ready       <= !aw_held_next;
            w_ready        <= !w_held_next;
            aw_held        <= aw_held_next;
            w_held         <= w_held_next;

            if (b_taken) begin
                write_issued <= 1'b0;
            end
            else if (write_local || (write_to_window && window_free)) begin
                write_issued <= 1'b1;
            end

            if (write_local) begin
                b_valid      <= 1'b1;
                s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            end
            else if (window_done && window_write) begin
                b_valid      <= 1'b1;
                s_axil_bresp <= window_error ? RESP_SLVERR : RESP_OKAY;
            end
            else if (b_taken) begin
                b_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Register writes
    // ========================================================================

    logic write_enable_word;
    logic [9:0] write_word;

    assign write_word        = aw_address[11:2];
    assign write_enable_word = write_local && !write_error;

    // Clear pulses last one lite cycle
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            stats_clear  <= 1'b0;
            irq_clear    <= 4'd0;
            irq_enable   <= 4'd0;
            drain_cycles <= DRAIN_RESET_VALUE;
        end
        else begin
            stats_clear <= write_enable_word && write_word == WORD_CONTROL && w_strb[0] && w_data[0];
            irq_clear   <= (write_enable_word && write_word == WORD_IRQ_STATUS && w_strb[0]) ? w_data[3:0] : 4'd0;
            if (write_enable_word && write_word == WORD_IRQ_ENABLE && w_strb[0]) begin
                irq_enable <= w_data[3:0];
            end
            if (write_enable_word && write_word == WORD_DRAIN_CYCLES && w_strb[0]) begin
                drain_cycles[7:0] <= w_data[7:0];
            end
            if (write_enable_word && write_word == WORD_DRAIN_CYCLES && w_strb[1]) begin
                drain_cycles[15:8] <= w_data[15:8];
            end
        end
    end

    // ========================================================================
    // Read channel
    // ========================================================================

    // A local read samples the registers two edges after it is taken. The counters are
    // sampled one core cycle after the first edge, which sets the select, and reach the
    // response at the third edge through two core flops. Every write taken in the same
    // cycle or earlier has acted by both samples, and none taken later.
    logic        ar_ready;
    logic        r_valid;
    logic        ar_held;
    logic [11:0] ar_address;
    logic        read_issued;
    logic [1:0]  read_step;
    logic        ar_taken;
    logic        r_taken;
    logic        ar_held_next;
    logic        read_run;
    logic        read_error;
    logic        read_to_window;
    logic        read_local;
    logic [31:0] local_rdata;
    logic [31:0] local_value;
    logic [31:0] status_value;
    logic        counter_read;

    assign s_axil_arready = ar_ready && lite_rst_n;
    assign s_axil_rvalid  = r_valid && lite_rst_n;

    assign ar_taken     = s_axil_arvalid && ar_ready;
    assign r_taken      = r_valid && s_axil_rready;
    assign ar_held_next = ar_taken || (ar_held && !r_taken);

    assign read_run       = ar_held && !read_issued;
    assign read_error     = ar_address[1:0] != 2'b00 || !is_mapped(ar_address[11:2]);
    assign read_to_window = read_run && !read_error && ar_address[11];
    assign read_local     = read_run && (read_error || !ar_address[11]);

    always_ff @(posedge lite_clk) begin
        if (ar_taken) begin
            ar_address <= s_axil_araddr;
        end
    end

    // Status word
    assign status_value = {15'd0, window_busy, lane_busy, 5'd0, lite_sees_sb_reset, lite_sees_core_reset, drain_active};

    always_comb begin
        local_value = 32'd0;
        if (!read_error) begin
            case (ar_address[11:2])
                WORD_ID:           local_value = ID_VALUE;
                WORD_STATUS:       local_value = status_value;
                WORD_IRQ_STATUS:   local_value = lite_sees_core_reset ? 32'd0 : {28'd0, irq_status};
                WORD_IRQ_ENABLE:   local_value = {28'd0, irq_enable};
                WORD_DRAIN_CYCLES: local_value = {16'd0, drain_cycles};
                WORD_SLOTS:        local_value = 32'(SLOTS);
                default:           local_value = 32'd0;
            endcase
        end
    end

    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            ar_ready       <= 1'b0;
            ar_held        <= 1'b0;
            read_issued    <= 1'b0;
            read_step      <= 2'd0;
            counter_read   <= 1'b0;
            stats_select   <= 4'hF;
            local_rdata    <= 32'd0;
            r_valid        <= 1'b0;
            s_axil_rdata   <= 32'd0;
            s_axil_rresp   <= RESP_OKAY;
        end
        else begin
            ar_ready       <= !ar_held_next;
            ar_held        <= ar_held_next;

            if (r_taken) begin
                read_issued <= 1'b0;
            end
            else if (read_local || (read_to_window && window_free && !write_to_window)) begin
                read_issued <= 1'b1;
            end

            // Local read steps
            if (read_local) begin
                read_step    <= 2'd1;
                counter_read <= !read_error && is_counter(ar_address[11:2]);
                stats_select <= is_counter(ar_address[11:2]) ? ar_address[5:2] - 4'd8 : 4'hF;
            end
            else if (read_step == 2'd1) begin
                read_step   <= 2'd2;
                local_rdata <= local_value;
            end
            else if (read_step == 2'd2) begin
                read_step <= 2'd0;
            end

            // Response
            if (read_step == 2'd2) begin
                r_valid      <= 1'b1;
                s_axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
                if (counter_read) begin
                    s_axil_rdata <= lite_sees_core_reset ? 32'd0 : stats_rdata;
                end
                else begin
                    s_axil_rdata <= local_rdata;
                end
            end
            else if (window_done && !window_write) begin
                r_valid      <= 1'b1;
                s_axil_rresp <= window_error ? RESP_SLVERR : RESP_OKAY;
                s_axil_rdata <= window_error ? 32'd0 : window_rdata;
            end
            else if (r_taken) begin
                r_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Window requests
    // ========================================================================

    // A write and a read waiting in the same cycle go write first
    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            window_valid <= 1'b0;
            window_write <= 1'b0;
        end
        else begin
            window_valid <= (write_to_window || read_to_window) && window_free;
            if ((write_to_window || read_to_window) && window_free) begin
                window_write <= write_to_window;
            end
        end
    end

    assign window_address = window_write ? aw_address[10:2] : ar_address[10:2];
    assign window_wdata   = w_data;

    // ========================================================================
    // Interrupt
    // ========================================================================

    logic irq_level;

    assign irq = irq_level && lite_rst_n;

    always_ff @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            irq_level <= 1'b0;
        end
        else begin
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // A new access only after the previous response was taken
    property one_write;
        @(posedge lite_clk) disable iff (!lite_rst_n)
        aw_ready |-> !b_valid && !aw_held;
    endproperty
    assert property (one_write);

    property one_read;
        @(posedge lite_clk) disable iff (!lite_rst_n)
        ar_ready |-> !r_valid && !ar_held;
    endproperty
    assert property (one_read);

    // A window response only for the channel that owns the access
    property window_response_owner;
        @(posedge lite_clk) disable iff (!lite_rst_n)
        window_done |-> (window_write ? (aw_held && write_issued && !b_valid) : (ar_held && read_issued && !r_valid));
    endproperty
    assert property (window_response_owner);

endmodule
