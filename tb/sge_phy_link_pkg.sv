// ============================================================================
// sge_phy_link_pkg.sv  Link between the PHY model and the testbench
// ============================================================================

package sge_phy_link_pkg;

    // ------------------------------------------------------------------------
    // Transmit side
    // ------------------------------------------------------------------------

    typedef struct {
        longint unsigned cycle;
        logic [39:0]     address;
        logic [9:0]      tag;
    } request_t;

    // Requests taken from tx beats, in field order, stamped with the edge
    request_t        tx_requests[$];
    longint unsigned tx_beats          = 0;
    int unsigned     tx_ready_percent  = 100;

    // ------------------------------------------------------------------------
    // Receive side
    // ------------------------------------------------------------------------

    typedef struct {
        logic [511:0] data;
        bit           sof;
    } rx_beat_t;

    typedef struct {
        longint unsigned cycle;
        logic [511:0]    data;
        bit              sof;
    } rx_record_t;

    // Beats to drive, one a cycle from the head
    rx_beat_t   rx_queue[$];

    // Beats driven, with the edge that drove them, while logging is on
    bit         rx_log_enable      = 1'b0;
    rx_record_t rx_log[$];

    // Drive random data on idle cycles when set
    bit         rx_idle_junk       = 1'b0;

    // ------------------------------------------------------------------------
    // Configuration port
    // ------------------------------------------------------------------------

    typedef struct {
        longint unsigned ack_time_ps;
        bit              write;
        logic [8:0]      address;
        logic [31:0]     data;
    } cfg_access_t;

    logic [31:0]     cfg_registers[512];
    int unsigned     cfg_ack_delay     = 3;
    bit              cfg_ack_high      = 1'b0;
    longint unsigned cfg_ack_count     = 0;
    cfg_access_t     cfg_log[$];

    // ------------------------------------------------------------------------
    // Clock, state seen by the checks, and faults found
    // ------------------------------------------------------------------------

    longint unsigned phy_cycle         = 0;
    bit              pins_checked      = 1'b0;
    bit              scan_shift_active = 1'b0;
    string           faults[$];

    function automatic logic [31:0] cfg_reset_value(int unsigned address);
        return 32'h0DD0_0000 | address;
    endfunction

    function automatic void fault(string text);
        faults.push_back(text);
    endfunction

endpackage
