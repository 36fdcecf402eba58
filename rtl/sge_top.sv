// ============================================================================
// sge_top.sv  Sparse-gather request engine top level
// ============================================================================

module sge_top (
    // Clocks and resets
    input  logic          core_clk,
    input  logic          core_rst_n,
    input  logic          lite_clk,
    input  logic          lite_rst_n,
    input  logic          sb_clk,
    input  logic          sb_rst_n,

    // Descriptor stream
    input  logic          s_axis_tvalid,
    output logic          s_axis_tready,
    input  logic [255:0]  s_axis_tdata,
    input  logic          s_axis_tlast,

    // Vector stream
    output logic          m_axis_tvalid,
    input  logic          m_axis_tready,
    output logic [255:0]  m_axis_tdata,
    output logic [31:0]   m_axis_tkeep,
    output logic          m_axis_tlast,
    output logic [7:0]    m_axis_tdest,
    output logic [7:0]    m_axis_tid,
    output logic          m_axis_tuser,

    // Registers
    input  logic          s_axil_awvalid,
    output logic          s_axil_awready,
    input  logic [11:0]   s_axil_awaddr,
    input  logic          s_axil_wvalid,
    output logic          s_axil_wready,
    input  logic [31:0]   s_axil_wdata,
    input  logic [3:0]    s_axil_wstrb,
    output logic          s_axil_bvalid,
    input  logic          s_axil_bready,
    output logic [1:0]    s_axil_bresp,
    input  logic          s_axil_arvalid,
    output logic          s_axil_arready,
    input  logic [11:0]   s_axil_araddr,
    output logic          s_axil_rvalid,
    input  logic          s_axil_rready,
    output logic [31:0]   s_axil_rdata,
    output logic [1:0]    s_axil_rresp,
    output logic          irq,

    // Test
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [31:0]   scan_lane_in,
    output logic [31:0]   scan_lane_out,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [2:0]    scan_top_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [2:0]    scan_top_out
);

    // The top's chains are stitched after synthesis, which connects scan_top_in
    assign scan_top_out = 3'b000;

    // ========================================================================
    // Resets and drain
    // ========================================================================

    logic                 core_rst_n_sync;
    logic                 lite_rst_n_sync;
    logic                 sb_rst_n_sync;
    logic                 lite_sees_core_reset;
    logic                 lite_sees_sb_reset;
    logic [15:0]          drain_cycles;
    logic                 drain_active;
    logic                 drain_done;

    sge_reset_ctrl u_reset (
        .core_clk             (core_clk),
        .lite_clk             (lite_clk),
        .sb_clk               (sb_clk),
        .core_rst_n           (core_rst_n),
        .lite_rst_n           (lite_rst_n),
        .sb_rst_n             (sb_rst_n),
        .test_mode            (test_mode),
        .core_rst_n_sync      (core_rst_n_sync),
        .lite_rst_n_sync      (lite_rst_n_sync),
        .sb_rst_n_sync        (sb_rst_n_sync),
        .lite_sees_core_reset (lite_sees_core_reset),
        .lite_sees_sb_reset   (lite_sees_sb_reset),
        .drain_cycles         (drain_cycles),
        .drain_active         (drain_active),
        .drain_done           (drain_done)
    );

    // ========================================================================
    // Lane signals
    // ========================================================================

    logic [7:0]           idx_desc_valid;
    logic [39:0]          idx_desc_base;
    logic [1:0]           idx_desc_size;
    logic [8:0]           idx_desc_count;
    logic [7:0]           idx_desc_dest;
    logic [7:0]           idx_desc_id;
    logic [7:0]           idx_valid;
    logic [63:0]          idx_data;
    logic [7:0]           idx_word_credit;
    logic [7:0]           idx_desc_credit;

    logic [7:0]           req_valid;
    logic [7:0][6:0]      req_tag;
    logic [7:0][34:0]     req_sector;
    logic [7:0]           req_credit;

    logic [7:0]           ret_valid;
    logic [7:0][6:0]      ret_tag;
    logic [7:0][255:0]    ret_data;
    logic [7:0]           ret_retry_valid;
    logic [7:0][6:0]      ret_retry_tag;

    logic [7:0]           out_avail;
    logic [7:0][6:0]      out_beats;
    logic [7:0][7:0]      out_due;
    logic [7:0]           out_pull;
    logic [7:0]           out_valid;
    logic [7:0][255:0]    out_data;
    logic [7:0][31:0]     out_keep;
    logic [7:0]           out_last;
    logic [7:0][7:0]      out_dest;
    logic [7:0][7:0]      out_id;

    logic [7:0]           lane_busy;
    logic [7:0]           lane_returned;
    logic [7:0]           lane_dropped;
    logic [7:0]           lane_reread;
    logic [7:0]           lane_retry;

    // ========================================================================
    // Lanes
    // ========================================================================

    for (genvar k = 0; k < 8; k++) begin : g_lane
        sge_lane u_lane (
            .core_clk         (core_clk),
            .core_rst_n       (core_rst_n_sync),
            .scan_en          (scan_en),
            .scan_in          (scan_lane_in[4*k +: 4]),
            .scan_out         (scan_lane_out[4*k +: 4]),
            .cfg_issue_enable (!drain_active),
            .idx_desc_valid   (idx_desc_valid[k]),
            .idx_desc_base    (idx_desc_base),
            .idx_desc_size    (idx_desc_size),
            .idx_desc_count   (idx_desc_count),
            .idx_desc_dest    (idx_desc_dest),
            .idx_desc_id      (idx_desc_id),
            .idx_valid        (idx_valid[k]),
            .idx_data         (idx_data),
            .idx_word_credit  (idx_word_credit[k]),
            .idx_desc_credit  (idx_desc_credit[k]),
            .req_valid        (req_valid[k]),
            .req_tag          (req_tag[k]),
            .req_sector       (req_sector[k]),
            .req_credit       (req_credit[k]),
            .ret_valid        (ret_valid[k]),
            .ret_tag          (ret_tag[k]),
            .ret_data         (ret_data[k]),
            .ret_retry_valid  (ret_retry_valid[k]),
            .ret_retry_tag    (ret_retry_tag[k]),
            .out_avail        (out_avail[k]),
            .out_beats        (out_beats[k]),
            .out_due          (out_due[k]),
            .out_pull         (out_pull[k]),
            .out_valid        (out_valid[k]),
            .out_data         (out_data[k]),
            .out_keep         (out_keep[k]),
            .out_last         (out_last[k]),
            .out_dest         (out_dest[k]),
            .out_id           (out_id[k]),
            .stat_busy        (lane_busy[k]),
            .stat_returned    (lane_returned[k]),
            .stat_dropped     (lane_dropped[k]),
            .stat_reread      (lane_reread[k]),
            .stat_retry       (lane_retry[k])
        );
    end

    // ========================================================================
    // Descriptor path
    // ========================================================================

    logic                 reject_valid;
    logic [7:0]           reject_dest;
    logic [7:0]           reject_id;
    logic                 reject_pop;
    logic                 desc_accepted;
    logic                 desc_rejected;
    logic                 framing_error;

    sge_distributor u_distributor (
        .clk             (core_clk),
        .rst_n           (core_rst_n_sync),
        .scan_en         (scan_en),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tlast    (s_axis_tlast),
        .idx_desc_valid  (idx_desc_valid),
        .idx_desc_base   (idx_desc_base),
        .idx_desc_size   (idx_desc_size),
        .idx_desc_count  (idx_desc_count),
        .idx_desc_dest   (idx_desc_dest),
        .idx_desc_id     (idx_desc_id),
        .idx_valid       (idx_valid),
        .idx_data        (idx_data),
        .idx_word_credit (idx_word_credit),
        .idx_desc_credit (idx_desc_credit),
        .reject_valid    (reject_valid),
        .reject_dest     (reject_dest),
        .reject_id       (reject_id),
        .reject_pop      (reject_pop),
        .desc_accepted   (desc_accepted),
        .desc_rejected   (desc_rejected),
        .framing_error   (framing_error)
    );

    // ========================================================================
    // Vector path
    // ========================================================================

    logic                 vector_sent;

    sge_merger u_merger (
        .clk           (core_clk),
        .rst_n         (core_rst_n_sync),
        .scan_en       (scan_en),
        .out_avail     (out_avail),
        .out_beats     (out_beats),
        .out_due       (out_due),
        .out_pull      (out_pull),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_keep      (out_keep),
        .out_last      (out_last),
        .out_dest      (out_dest),
        .out_id        (out_id),
        .reject_valid  (reject_valid),
        .reject_dest   (reject_dest),
        .reject_id     (reject_id),
        .reject_pop    (reject_pop),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdest  (m_axis_tdest),
        .m_axis_tid    (m_axis_tid),
        .m_axis_tuser  (m_axis_tuser),
        .vector_sent   (vector_sent)
    );

    // ========================================================================
    // Request path
    // ========================================================================

    logic                 tx_free;
    logic                 tx_sent;
    logic [7:0]           tx_sent_valid;
    logic                 tx_load;
    logic [7:0]           tx_load_valid;
    logic [7:0][6:0]      tx_load_tag;
    logic [7:0][34:0]     tx_load_sector;
    logic [3:0]           sector_requests;

    sge_packer u_packer (
        .clk             (core_clk),
        .rst_n           (core_rst_n_sync),
        .scan_en         (scan_en),
        .drain_active    (drain_active),
        .req_valid       (req_valid),
        .req_tag         (req_tag),
        .req_sector      (req_sector),
        .req_credit      (req_credit),
        .tx_free         (tx_free),
        .tx_sent         (tx_sent),
        .tx_sent_valid   (tx_sent_valid),
        .tx_load         (tx_load),
        .tx_load_valid   (tx_load_valid),
        .tx_load_tag     (tx_load_tag),
        .tx_load_sector  (tx_load_sector),
        .sector_requests (sector_requests)
    );

    // ========================================================================
    // Return path
    // ========================================================================

    logic                 rx_valid;
    logic                 rx_sof;
    logic [511:0]         rx_data;
    logic [1:0]           spine_valid;
    logic [1:0][2:0]      spine_lane;
    logic [1:0][6:0]      spine_tag;
    logic [511:0]         spine_data;
    logic [1:0]           unpacker_dropped;

    sge_unpacker u_unpacker (
        .clk              (core_clk),
        .rst_n            (core_rst_n_sync),
        .scan_en          (scan_en),
        .drain_active     (drain_active),
        .rx_valid         (rx_valid),
        .rx_sof           (rx_sof),
        .rx_data          (rx_data),
        .spine_valid      (spine_valid),
        .spine_lane       (spine_lane),
        .spine_tag        (spine_tag),
        .spine_data       (spine_data),
        .unpacker_dropped (unpacker_dropped)
    );

    // One select stage beside each pair of lanes
    for (genvar p = 0; p < 4; p++) begin : g_pair
        sge_return_select #(
            .PAIR (2'(p))
        ) u_select (
            .clk             (core_clk),
            .rst_n           (core_rst_n_sync),
            .scan_en         (scan_en),
            .spine_valid     (spine_valid),
            .spine_lane      (spine_lane),
            .spine_tag       (spine_tag),
            .spine_data      (spine_data),
            .ret_valid       (ret_valid[2*p +: 2]),
            .ret_tag         (ret_tag[2*p +: 2]),
            .ret_data        (ret_data[2*p +: 2]),
            .ret_retry_valid (ret_retry_valid[2*p +: 2]),
            .ret_retry_tag   (ret_retry_tag[2*p +: 2])
        );
    end

    // ========================================================================
    // PHY
    // ========================================================================

    logic                 cfg_req;
    logic                 cfg_we;
    logic [8:0]           cfg_addr;
    logic [31:0]          cfg_wdata;
    logic                 cfg_ack;
    logic [31:0]          cfg_rdata;
    logic                 phy_tx_valid;
    logic                 phy_tx_ready;
    logic [511:0]         phy_tx_data;
    logic                 phy_rx_valid;
    logic                 phy_rx_sof;
    logic [511:0]         phy_rx_data;
    logic                 phy_cfg_req;
    logic                 phy_cfg_ack;
    logic [31:0]          phy_cfg_rdata;

    sge_phy_if u_phy_if (
        .clk            (core_clk),
        .rst_n          (core_rst_n_sync),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .tx_load        (tx_load),
        .tx_load_valid  (tx_load_valid),
        .tx_load_tag    (tx_load_tag),
        .tx_load_sector (tx_load_sector),
        .tx_free        (tx_free),
        .tx_sent        (tx_sent),
        .tx_sent_valid  (tx_sent_valid),
        .rx_valid       (rx_valid),
        .rx_sof         (rx_sof),
        .rx_data        (rx_data),
        .cfg_req        (cfg_req),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .phy_tx_valid   (phy_tx_valid),
        .phy_tx_ready   (phy_tx_ready),
        .phy_tx_data    (phy_tx_data),
        .phy_rx_valid   (phy_rx_valid),
        .phy_rx_sof     (phy_rx_sof),
        .phy_rx_data    (phy_rx_data),
        .phy_cfg_req    (phy_cfg_req),
        .phy_cfg_ack    (phy_cfg_ack),
        .phy_cfg_rdata  (phy_cfg_rdata)
    );

    d2d_phy u_phy (
        .clk       (core_clk),
        .rst_n     (core_rst_n_sync),
        .tx_valid  (phy_tx_valid),
        .tx_ready  (phy_tx_ready),
        .tx_data   (phy_tx_data),
        .rx_valid  (phy_rx_valid),
        .rx_sof    (phy_rx_sof),
        .rx_data   (phy_rx_data),
        .cfg_clk   (sb_clk),
        .cfg_rst_n (sb_rst_n_sync),
        .cfg_req   (phy_cfg_req),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (phy_cfg_ack),
        .cfg_rdata (phy_cfg_rdata)
    );

    // ========================================================================
    // Registers, statistics and configuration bridge
    // ========================================================================

    logic                 stats_clear;
    logic [3:0]           irq_clear;
    logic [3:0]           stats_select;
    logic [31:0]          stats_rdata;
    logic [3:0]           irq_status;
    logic                 window_valid;
    logic                 window_write;
    logic [8:0]           window_address;
    logic [31:0]          window_wdata;
    logic                 window_ready;
    logic                 window_done;
    logic                 window_error;
    logic [31:0]          window_rdata;
    logic                 window_busy;

    sge_regs u_regs (
        .lite_clk             (lite_clk),
        .lite_rst_n           (lite_rst_n_sync),
        .s_axil_awvalid       (s_axil_awvalid),
        .s_axil_awready       (s_axil_awready),
        .s_axil_awaddr        (s_axil_awaddr),
        .s_axil_wvalid        (s_axil_wvalid),
        .s_axil_wready        (s_axil_wready),
        .s_axil_wdata         (s_axil_wdata),
        .s_axil_wstrb         (s_axil_wstrb),
        .s_axil_bvalid        (s_axil_bvalid),
        .s_axil_bready        (s_axil_bready),
        .s_axil_bresp         (s_axil_bresp),
        .s_axil_arvalid       (s_axil_arvalid),
        .s_axil_arready       (s_axil_arready),
        .s_axil_araddr        (s_axil_araddr),
        .s_axil_rvalid        (s_axil_rvalid),
        .s_axil_rready        (s_axil_rready),
        .s_axil_rdata         (s_axil_rdata),
        .s_axil_rresp         (s_axil_rresp),
        .irq                  (irq),
        .lite_sees_core_reset (lite_sees_core_reset),
        .lite_sees_sb_reset   (lite_sees_sb_reset),
        .drain_active         (drain_active),
        .lane_busy            (lane_busy),
        .drain_cycles         (drain_cycles),
        .stats_clear          (stats_clear),
        .irq_clear            (irq_clear),
        .stats_select         (stats_select),
        .stats_rdata          (stats_rdata),
        .irq_status           (irq_status),
        .window_valid         (window_valid),
        .window_write         (window_write),
        .window_address       (window_address),
        .window_wdata         (window_wdata),
        .window_ready         (window_ready),
        .window_done          (window_done),
        .window_error         (window_error),
        .window_rdata         (window_rdata),
        .window_busy          (window_busy)
    );

    sge_stats u_stats (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n_sync),
        .desc_accepted    (desc_accepted),
        .desc_rejected    (desc_rejected),
        .framing_error    (framing_error),
        .vector_sent      (vector_sent),
        .sector_requests  (sector_requests),
        .lane_returned    (lane_returned),
        .lane_dropped     (lane_dropped),
        .lane_reread      (lane_reread),
        .lane_retry       (lane_retry),
        .unpacker_dropped (unpacker_dropped),
        .drain_done       (drain_done),
        .stats_clear      (stats_clear),
        .irq_clear        (irq_clear),
        .stats_select     (stats_select),
        .stats_rdata      (stats_rdata),
        .irq_status       (irq_status)
    );

    sge_phy_cfg_bridge u_bridge (
        .lite_clk           (lite_clk),
        .lite_rst_n         (lite_rst_n_sync),
        .lite_sees_sb_reset (lite_sees_sb_reset),
        .window_valid       (window_valid),
        .window_write       (window_write),
        .window_address     (window_address),
        .window_wdata       (window_wdata),
        .window_ready       (window_ready),
        .window_done        (window_done),
        .window_error       (window_error),
        .window_rdata       (window_rdata),
        .window_busy        (window_busy),
        .sb_clk             (sb_clk),
        .sb_rst_n           (sb_rst_n_sync),
        .cfg_req            (cfg_req),
        .cfg_we             (cfg_we),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata)
    );

    // ========================================================================
    // Return path budget
    // ========================================================================

    // A sector on the spine in cycle t reaches its lane's ret_ port in cycle
    // t+1, or t+2 through the hold register, or leaves as a retry in t+1.
    // This is edge 3 or 4 from the PHY pins, so staging is written by edge 8.
    // The select takes its reset a cycle after core_rst_n_sync and drops any
    // sector on the spine or in the hold register, so the second check needs
    // core_rst_n_sync high one cycle before each cycle that it looks back on.
    for (genvar k = 0; k < 8; k++) begin : g_budget
        for (genvar h = 0; h < 2; h++) begin : g_half

            assert property (@(posedge core_clk) disable iff (!core_rst_n_sync)
                spine_valid[h] && spine_lane[h] == 3'(k)
                |=> !(ret_valid[k] && ret_tag[k] == $past(spine_tag[h]))
                    || ret_data[k] == $past(spine_data[256*h +: 256]));

            assert property (@(posedge core_clk) disable iff (!core_rst_n_sync)
                $past(core_rst_n_sync, 3) && $past(core_rst_n_sync, 2)
                && $past(spine_valid[h] && spine_lane[h] == 3'(k), 2)
                && !($past(ret_valid[k]) && $past(ret_tag[k]) == $past(spine_tag[h], 2))
                && !($past(ret_retry_valid[k]) && $past(ret_retry_tag[k]) == $past(spine_tag[h], 2))
                |-> ret_valid[k] && ret_tag[k] == $past(spine_tag[h], 2)
                    && ret_data[k] == $past(spine_data[256*h +: 256], 2));

        end
    end

endmodule
