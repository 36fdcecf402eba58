// ============================================================================
// d2d_phy_model.sv  Behavioural model of the die-to-die PHY
// ============================================================================

module d2d_phy
    import sge_phy_link_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    input  logic         tx_valid,
    output logic         tx_ready,
    input  logic [511:0] tx_data,

    output logic         rx_valid,
    output logic         rx_sof,
    output logic [511:0] rx_data,

    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [8:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata
);

    // ------------------------------------------------------------------------
    // Transmit
    // ------------------------------------------------------------------------

    request_t request;

    always @(posedge clk) begin
        phy_cycle <= phy_cycle + 1;

        if (scan_shift_active && tx_valid !== 1'b0) begin
            fault($sformatf("PHY: tx_valid is %b during scan shift", tx_valid));
        end else if (pins_checked && !rst_n && tx_valid !== 1'b0) begin
            fault($sformatf("PHY: tx_valid is %b while the PHY is in reset (edge %0d)", tx_valid, phy_cycle));
        end else if (pins_checked && rst_n && tx_valid !== 1'b0 && tx_valid !== 1'b1) begin
            fault($sformatf("PHY: tx_valid is unknown at edge %0d", phy_cycle));
        end else if (rst_n && tx_valid && tx_ready) begin
            tx_beats <= tx_beats + 1;
            if (tx_data[509:500] == 10'd0) begin
                fault($sformatf("PHY: tx beat with no valid request at edge %0d", phy_cycle));
            end
            if (tx_data[511:510] !== 2'b00) begin
                fault($sformatf("PHY: tx reserved bits are %b at edge %0d", tx_data[511:510], phy_cycle));
            end
            for (int r = 0; r < 10; r++) begin
                if (tx_data[500 + r] === 1'b1) begin
                    request.cycle   = phy_cycle;
                    request.address = tx_data[50 * r +: 40];
                    request.tag     = tx_data[50 * r + 40 +: 10];
                    if (request.address[4:0] !== 5'd0 || $isunknown(request.tag)) begin
                        fault($sformatf("PHY: request %0d has address %h tag %h at edge %0d",
                                        r, request.address, request.tag, phy_cycle));
                    end
                    tx_requests.push_back(request);
                end else if (tx_data[500 + r] !== 1'b0) begin
                    fault($sformatf("PHY: valid bit %0d unknown at edge %0d", r, phy_cycle));
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_ready <= 1'b0;
        end else begin
            tx_ready <= ($urandom_range(99) < tx_ready_percent);
        end
    end

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------

    rx_beat_t   beat;
    rx_record_t record;

    always @(posedge clk) begin
        // the rest of a flit cut by the reset is lost with its header
        if (!rst_n) begin
            rx_valid <= 1'b0;
            rx_sof   <= 1'b0;
            rx_data  <= '0;
            while (rx_queue.size() > 0 && !rx_queue[0].sof) begin
                void'(rx_queue.pop_front());
            end
        end else if (rx_queue.size() > 0) begin
            beat = rx_queue.pop_front();
            rx_valid <= 1'b1;
            rx_sof   <= beat.sof;
            rx_data  <= beat.data;
            if (rx_log_enable) begin
                record.cycle = phy_cycle;
                record.data  = beat.data;
                record.sof   = beat.sof;
                rx_log.push_back(record);
            end
        end else begin
            rx_valid <= 1'b0;
            rx_sof   <= rx_idle_junk ? 1'($urandom) : 1'b0;
            rx_data  <= rx_idle_junk ? {16{$urandom}} : '0;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration port
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        CFG_IDLE,
        CFG_WAIT,
        CFG_ACKED,
        CFG_DROP
    } cfg_state_t;

    cfg_state_t  cfg_state;
    int unsigned cfg_wait;
    logic        held_we;
    logic [8:0]  held_addr;
    logic [31:0] held_wdata;
    cfg_access_t access;

    always @(posedge cfg_clk) begin
        if (scan_shift_active && cfg_req !== 1'b0) begin
            fault($sformatf("PHY: cfg_req is %b during scan shift", cfg_req));
        end

        if (!cfg_rst_n) begin
            cfg_state    <= CFG_IDLE;
            cfg_ack      <= 1'b0;
            cfg_rdata    <= '0;
            cfg_ack_high <= 1'b0;
            for (int n = 0; n < 512; n++) begin
                cfg_registers[n] = cfg_reset_value(n);
            end
        end else begin
            case (cfg_state)
                CFG_IDLE: begin
                    cfg_ack      <= 1'b0;
                    cfg_ack_high <= 1'b0;
                    if (cfg_req === 1'b1) begin
                        held_we    = cfg_we;
                        held_addr  = cfg_addr;
                        held_wdata = cfg_wdata;
                        cfg_wait   = cfg_ack_delay;
                        cfg_state  <= CFG_WAIT;
                    end else if (cfg_req !== 1'b0) begin
                        fault("PHY: cfg_req unknown");
                    end
                end

                CFG_WAIT: begin
                    if (cfg_req !== 1'b1 || cfg_we !== held_we || cfg_addr !== held_addr
                        || (held_we && cfg_wdata !== held_wdata)) begin
                        fault($sformatf("PHY: cfg request changed before its acknowledge (req %b we %b addr %h)",
                                        cfg_req, cfg_we, cfg_addr));
                        cfg_state <= CFG_IDLE;
                    end else if (cfg_wait > 1) begin
                        cfg_wait = cfg_wait - 1;
                    end else begin
                        access.ack_time_ps = longint'($realtime * 1000.0);
                        access.write       = held_we;
                        access.address     = held_addr;
                        access.data        = held_we ? held_wdata : cfg_registers[held_addr];
                        cfg_log.push_back(access);
                        if (held_we) begin
                            cfg_registers[held_addr] = held_wdata;
                        end
                        cfg_rdata     <= held_we ? 32'h0 : cfg_registers[held_addr];
                        cfg_ack       <= 1'b1;
                        cfg_ack_high  <= 1'b1;
                        cfg_ack_count <= cfg_ack_count + 1;
                        cfg_state     <= CFG_ACKED;
                    end
                end

                // The bridge sees the acknowledge at this edge and drops cfg_req
                CFG_ACKED: begin
                    cfg_ack      <= 1'b0;
                    cfg_ack_high <= 1'b0;
                    cfg_state    <= CFG_DROP;
                end

                CFG_DROP: begin
                    if (cfg_req !== 1'b0) begin
                        fault("PHY: cfg_req still high in the cycle after the acknowledge");
                    end
                    cfg_state <= CFG_IDLE;
                end

                default: begin
                    cfg_state <= CFG_IDLE;
                end
            endcase
        end
    end

endmodule
