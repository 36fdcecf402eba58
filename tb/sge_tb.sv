// ============================================================================
// sge_tb.sv  Self-checking top-level testbench of the gather engine
// ============================================================================

`timescale 1ns/1ps

module sge_tb;

    import sge_phy_link_pkg::*;

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] REG_ID              = 12'h000;
    localparam logic [11:0] REG_CONTROL         = 12'h004;
    localparam logic [11:0] REG_STATUS          = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
    localparam logic [11:0] REG_DRAIN_CYCLES    = 12'h014;
    localparam logic [11:0] REG_SLOTS           = 12'h018;
    localparam logic [11:0] REG_DESC_ACCEPTED   = 12'h020;
    localparam logic [11:0] REG_DESC_REJECTED   = 12'h024;
    localparam logic [11:0] REG_FRAMING_ERRORS  = 12'h028;
    localparam logic [11:0] REG_SECTOR_REQUESTS = 12'h02C;
    localparam logic [11:0] REG_SECTOR_RETURNS  = 12'h030;
    localparam logic [11:0] REG_RETURNS_DROPPED = 12'h034;
    localparam logic [11:0] REG_SECTOR_REREADS  = 12'h038;
    localparam logic [11:0] REG_RETRIES         = 12'h03C;
    localparam logic [11:0] REG_VECTORS_OUT     = 12'h040;
    localparam logic [11:0] REG_PHY_WINDOW      = 12'h800;

    localparam logic [31:0] ID_VALUE            = 32'h5347_4501;
    localparam logic [1:0]  OKAY                = 2'b00;
    localparam logic [1:0]  SLVERR              = 2'b10;

    localparam logic [3:0]  IRQ_REJECT          = 4'b0001;
    localparam logic [3:0]  IRQ_FRAMING         = 4'b0010;
    localparam logic [3:0]  IRQ_DROPPED         = 4'b0100;
    localparam logic [3:0]  IRQ_DRAIN_DONE      = 4'b1000;

    localparam int          STATUS_DRAIN        = 0;
    localparam int          STATUS_CORE_RESET   = 1;
    localparam int          STATUS_SB_RESET     = 2;
    localparam int          STATUS_BRIDGE_BUSY  = 16;

    localparam longint      FOREVER             = 64'h7FFF_FFFF_FFFF_FFFF;

    // ========================================================================
    // Ports of the engine
    // ========================================================================

    logic         core_clk;
    logic         core_rst_n;
    logic         lite_clk;
    logic         lite_rst_n;
    logic         sb_clk;
    logic         sb_rst_n;

    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic [255:0] s_axis_tdata;
    logic         s_axis_tlast;

    logic         m_axis_tvalid;
    logic         m_axis_tready;
    logic [255:0] m_axis_tdata;
    logic [31:0]  m_axis_tkeep;
    logic         m_axis_tlast;
    logic [7:0]   m_axis_tdest;
    logic [7:0]   m_axis_tid;
    logic         m_axis_tuser;

    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [11:0]  s_axil_awaddr;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_rvalid;
    logic         s_axil_rready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;

    logic         irq;
    logic         test_mode;
    logic         scan_en;
    logic [31:0]  scan_lane_in;
    logic [31:0]  scan_lane_out;
    logic [2:0]   scan_top_in;
    logic [2:0]   scan_top_out;

    sge_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .lite_clk       (lite_clk),
        .lite_rst_n     (lite_rst_n),
        .sb_clk         (sb_clk),
        .sb_rst_n       (sb_rst_n),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tlast   (s_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tdest   (m_axis_tdest),
        .m_axis_tid     (m_axis_tid),
        .m_axis_tuser   (m_axis_tuser),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .irq            (irq),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_lane_in   (scan_lane_in),
        .scan_lane_out  (scan_lane_out),
        .scan_top_in    (scan_top_in),
        .scan_top_out   (scan_top_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    real     period_ns = 0.943;
    realtime core_high;
    realtime core_low;
    realtime core_rise = 0.0;

    // lite_clk toggles on every core rising edge in the same process, so both
    // domains see their edges in one time step with no race. core_rise is
    // set before the edge, for the clock gate check.
    initial begin
        core_clk = 1'b0;
        lite_clk = 1'b0;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_high = real'(int'(period_ns * 500.0)) / 1000.0;
        core_low  = period_ns - core_high;
        forever begin
            #(core_low);
            core_rise = $realtime;
            core_clk  = 1'b1;
            lite_clk  = ~lite_clk;
            #(core_high);
            core_clk = 1'b0;
        end
    end

    initial begin
        sb_clk = 1'b0;
        #3.137;
        forever begin
            sb_clk = 1'b1;
            #5.0;
            sb_clk = 1'b0;
            #5.0;
        end
    end

    longint unsigned cycle      = 0;
    longint unsigned lite_cycle = 0;

    always @(posedge core_clk) cycle <= cycle + 1;
    always @(posedge lite_clk) lite_cycle <= lite_cycle + 1;

    // ========================================================================
    // Run control and reporting
    // ========================================================================

    string           test_name     = "workload";
    int unsigned     errors        = 0;
    string           first_error   = "";
    bit              checks_on     = 1'b0;
    bit              monitors_off  = 1'b0;
    bit              finishing     = 1'b0;
    longint unsigned max_cycles    = 200000;
    longint unsigned last_progress = 0;
    int unsigned     stall_limit   = 3000;

    function automatic void error(string text);
        errors++;
        if (errors == 1) begin
            first_error = text;
        end
        if (errors <= 40) begin
            $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
        end
    endfunction

    function automatic void note(string text);
        $display("NOTE  at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    endfunction

    bit finish_now = 1'b0;

    function automatic void finish_run();
        finish_now = 1'b1;
    endfunction

    always @(negedge core_clk) begin
        if (finish_now && !finishing) begin
            do_finish();
        end
    end

    task automatic do_finish();
        finishing = 1'b1;
        foreach (faults[i]) begin
            error(faults[i]);
        end
        faults.delete();
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %s: %0d errors, first: %s", test_name, errors, first_error);
        end
        $finish;
    endtask

    task automatic wait_cycles(int number);
        repeat (number) @(posedge core_clk);
    endtask

    // ========================================================================
    // Memory pattern of the chiplet
    // ========================================================================

    function automatic logic [63:0] mix64(logic [63:0] value);
        logic [63:0] z;
        z = value + 64'h9E37_79B9_7F4A_7C15;
        z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
        return z ^ (z >> 31);
    endfunction

    // Each 8-byte word is a hash of its word address; a poisoned copy hashes
    // another key, so a dropped return that was taken shows in the data
    function automatic logic [63:0] memory_word(logic [36:0] word_address, bit poisoned);
        logic [63:0] key;
        key = {27'd0, word_address};
        if (poisoned) begin
            key = key ^ 64'h0000_A5A5_A5A5_A5A5;
        end
        return mix64(key);
    endfunction

    function automatic logic [255:0] sector_data(logic [39:0] sector_address, bit poisoned);
        logic [255:0] data;
        for (int w = 0; w < 4; w++) begin
            data[64 * w +: 64] = memory_word(sector_address[39:3] + 37'(w), poisoned);
        end
        return data;
    endfunction

    // ========================================================================
    // Descriptors
    // ========================================================================

    class Descriptor;
        int unsigned  number;
        int unsigned  key;
        logic [39:0]  base;
        logic [2:0]   size_code;
        logic [15:0]  count;
        logic [7:0]   dest;
        logic [7:0]   id;
        logic [31:0]  indices[];
        bit           rejected;
        int unsigned  reject_beats;
        int           tlast_beat;
        bit           framing;
        byte unsigned expected[];
        int unsigned  out_beats;
        logic [34:0]  sectors[$];
        int           lane;
        longint unsigned order;
        longint unsigned first_out;
        longint unsigned last_out;
        longint unsigned beat_cycles[$];
    endclass

    Descriptor   descriptors[int unsigned];
    Descriptor   in_flight[int unsigned];
    bit          key_busy[int unsigned];
    int unsigned descriptor_number = 0;
    int unsigned key_cursor        = 0;
    bit          header_junk       = 1'b1;

    function automatic bit rule_rejects(logic [39:0] base, logic [2:0] size_code, logic [15:0] count);
        int unsigned size;
        if (size_code > 3) begin
            return 1'b1;
        end
        size = 4 << size_code;
        if ((base & 40'(size - 1)) != 0) begin
            return 1'b1;
        end
        if (count == 0 || count > 256) begin
            return 1'b1;
        end
        return (int'(count) * size > 2048);
    endfunction

    function automatic int unsigned free_key();
        for (int tries = 0; tries < 65536; tries++) begin
            key_cursor = (key_cursor + 40503) & 32'hFFFF;
            if (!key_busy.exists(key_cursor)) begin
                return key_cursor;
            end
        end
        error("bench: no free tdest/tid pair");
        return 0;
    endfunction

    function automatic Descriptor new_descriptor(logic [39:0] base, logic [2:0] size_code, logic [15:0] count);
        Descriptor d;
        d = new();
        descriptor_number++;
        d.number       = descriptor_number;
        d.key          = free_key();
        key_busy[d.key] = 1'b1;
        d.base         = base;
        d.size_code    = size_code;
        d.count        = count;
        d.dest         = d.key[15:8];
        d.id           = d.key[7:0];
        d.rejected     = rule_rejects(base, size_code, count);
        d.reject_beats = 1;
        d.tlast_beat   = -2;
        d.framing      = 1'b0;
        d.lane         = -1;
        d.order        = 0;
        d.first_out    = 0;
        d.last_out     = 0;
        d.indices      = new[d.rejected ? 0 : int'(count)];
        foreach (d.indices[k]) begin
            d.indices[k] = '0;
        end
        return d;
    endfunction

    function automatic void compute_expected(Descriptor d);
        int unsigned size;
        int unsigned total;
        logic [39:0] address;
        logic [63:0] word;
        bit          seen[logic [34:0]];
        if (d.rejected) begin
            d.out_beats = 1;
            return;
        end
        size  = 4 << d.size_code;
        total = int'(d.count) * size;
        d.expected = new[total];
        for (int k = 0; k < int'(d.count); k++) begin
            address = d.base + 40'(d.indices[k]) * 40'(size);
            if (!seen.exists(address[39:5])) begin
                seen[address[39:5]] = 1'b1;
                d.sectors.push_back(address[39:5]);
            end
            for (int b = 0; b < int'(size); b += 8) begin
                word = memory_word(address[39:3] + 37'(b / 8), 1'b0);
                for (int j = 0; j < 8 && b + j < int'(size); j++) begin
                    d.expected[k * size + b + j] = word[8 * (j + ((size == 4) ? int'(address[2]) * 4 : 0)) +: 8];
                end
            end
        end
        d.out_beats = (total + 31) / 32;
    endfunction

    // ========================================================================
    // Descriptor stream driver
    // ========================================================================

    typedef struct {
        logic [255:0] data;
        bit           last;
        int unsigned  number;
        bit           first;
        bit           final_beat;
    } stream_beat_t;

    stream_beat_t stream_queue[$];
    bit           stream_fire         = 1'b0;
    int unsigned  stream_gap_percent  = 0;
    bit           stream_partial      = 1'b0;
    int unsigned  stream_partial_number;

    function automatic logic [255:0] random_word();
        logic [255:0] word;
        for (int i = 0; i < 8; i++) begin
            word[32 * i +: 32] = $urandom;
        end
        return word;
    endfunction

    Descriptor inbox[$];

    function automatic void push_descriptor(Descriptor d);
        inbox.push_back(d);
    endfunction

    function automatic bit stream_idle();
        return inbox.size() == 0 && stream_queue.size() == 0;
    endfunction

    function automatic void expand_descriptor(Descriptor d);
        stream_beat_t beat;
        logic [255:0] header;
        int unsigned  beats;
        logic [255:0] word;
        int           tlast_at;
        compute_expected(d);
        descriptors[d.number] = d;

        header = header_junk ? random_word() : '0;
        header[39:0]  = d.base;
        header[42:40] = d.size_code;
        header[63:48] = d.count;
        header[71:64] = d.dest;
        header[79:72] = d.id;

        beats    = d.rejected ? d.reject_beats : 1 + (int'(d.count) + 7) / 8;
        tlast_at = (d.tlast_beat == -2) ? int'(beats) - 1 : d.tlast_beat;
        for (int n = 0; n < int'(beats); n++) begin
            if (n == 0) begin
                word = header;
            end else if (d.rejected) begin
                word = random_word();
            end else begin
                word = header_junk ? random_word() : '0;
                for (int f = 0; f < 8; f++) begin
                    if ((n - 1) * 8 + f < int'(d.count)) begin
                        word[32 * f +: 32] = d.indices[(n - 1) * 8 + f];
                    end
                end
            end
            beat.data       = word;
            beat.last       = d.rejected ? (n == int'(beats) - 1) : (n == tlast_at);
            beat.number     = d.number;
            beat.first      = (n == 0);
            beat.final_beat = (n == int'(beats) - 1);
            stream_queue.push_back(beat);
        end
    endfunction

    // ========================================================================
    // Expectations and tallies
    // ========================================================================

    int unsigned     needed[logic [34:0]];
    int unsigned     owner[logic [34:0]];
    bit              needed_check     = 1'b1;
    longint unsigned headers_taken    = 0;

    int unsigned tally_accepted   = 0;
    int unsigned tally_rejected   = 0;
    int unsigned tally_framing    = 0;
    int unsigned tally_requests   = 0;
    int unsigned tally_real       = 0;
    int unsigned tally_dropped    = 0;
    int unsigned tally_retries    = 0;
    int unsigned tally_retried    = 0;
    int unsigned tally_vectors    = 0;
    logic [3:0]  expected_irq     = 4'h0;
    logic [3:0]  irq_enable       = 4'h0;
    int unsigned drain_setting    = 1024;

    // Headers certainly parsed. The distributor counts a descriptor when it
    // parses the header, which can wait in its four-beat buffer for as long
    // as the lanes hold off. The beat four after a header needs the header's
    // buffer entry, so the header has been parsed once that beat is taken.
    localparam int STREAM_BUFFER_BEATS = 4;

    typedef struct {
        longint unsigned beat;
        bit              rejected;
    } header_wait_t;

    header_wait_t    header_waits[$];
    longint unsigned stream_beats     = 0;
    int unsigned     parsed_accepted  = 0;
    int unsigned     parsed_rejected  = 0;

    function automatic void beat_taken(bit first, bit rejected);
        header_wait_t entry;
        stream_beats++;
        if (first) begin
            entry.beat     = stream_beats;
            entry.rejected = rejected;
            header_waits.push_back(entry);
        end
        while (header_waits.size() > 0 && stream_beats >= header_waits[0].beat + STREAM_BUFFER_BEATS) begin
            entry = header_waits.pop_front();
            if (entry.rejected) begin
                parsed_rejected++;
            end else begin
                parsed_accepted++;
            end
        end
    endfunction

    function automatic void clear_tallies();
        tally_accepted = 0;
        tally_rejected = 0;
        tally_framing  = 0;
        tally_requests = 0;
        tally_real     = 0;
        tally_dropped  = 0;
        tally_retries  = 0;
        tally_retried  = 0;
        tally_vectors  = 0;
        parsed_accepted = 0;
        parsed_rejected = 0;
        header_waits.delete();
        counters_cleared();
    endfunction

    function automatic void header_taken(Descriptor d);
        if (in_flight.exists(d.key)) begin
            error($sformatf("bench: key %h reused while in flight", d.key));
        end
        in_flight[d.key] = d;
        headers_taken++;
        d.order = headers_taken;
        if (d.rejected) begin
            tally_rejected++;
            expected_irq |= IRQ_REJECT;
        end else begin
            tally_accepted++;
            if (d.framing) begin
                tally_framing++;
                expected_irq |= IRQ_FRAMING;
            end
            foreach (d.sectors[i]) begin
                owner[d.sectors[i]] = d.key;
                if (needed.exists(d.sectors[i])) begin
                    needed[d.sectors[i]]++;
                end else begin
                    needed[d.sectors[i]] = 1;
                end
            end
        end
    endfunction

    function automatic void release_descriptor(Descriptor d);
        foreach (d.sectors[i]) begin
            if (needed.exists(d.sectors[i])) begin
                if (needed[d.sectors[i]] <= 1) begin
                    needed.delete(d.sectors[i]);
                    owner.delete(d.sectors[i]);
                end else begin
                    needed[d.sectors[i]]--;
                end
            end
        end
        in_flight.delete(d.key);
        key_busy.delete(d.key);
        descriptors.delete(d.number);
    endfunction

    // ========================================================================
    // Vector scoreboard
    // ========================================================================

    Descriptor       out_current;
    int unsigned     out_beat         = 0;
    bit              out_orphan       = 1'b0;
    bit              out_data_failed  = 1'b0;
    int unsigned     vectors_checked  = 0;
    int unsigned     lane_vectors     = 0;
    longint unsigned beats_out        = 0;
    longint unsigned bytes_out        = 0;
    longint unsigned first_out_cycle  = 0;

    // staging scene records
    bit              staging_log_on   = 1'b0;
    int unsigned     staging_beat_open[int][$];

    // throughput windows
    longint unsigned window_start     = FOREVER;
    longint unsigned window_end       = FOREVER;
    longint unsigned window_beats     = 0;
    longint unsigned window_bytes     = 0;
    longint unsigned window_sectors   = 0;
    longint unsigned window_latency   = 0;
    longint unsigned window_latency_n = 0;
    longint unsigned window_first_end = 0;
    longint unsigned window_last_end  = 0;
    longint unsigned window_ended     = 0;
    longint unsigned window_retries   = 0;

    function automatic void vector_beat();
        int unsigned key;
        int unsigned size;
        int unsigned total;
        logic [31:0] keep;
        int unsigned ones;
        key = {m_axis_tdest, m_axis_tid};
        beats_out++;
        last_progress = cycle;
        if (first_out_cycle == 0) begin
            first_out_cycle = cycle;
        end
        ones = $countones(m_axis_tkeep);
        bytes_out += ones;
        if (cycle >= window_start && cycle < window_end) begin
            window_beats++;
            window_bytes += ones;
        end

        if ($isunknown({m_axis_tlast, m_axis_tuser, m_axis_tdest, m_axis_tid, m_axis_tkeep})) begin
            error("m_axis control fields unknown on a valid beat");
        end

        if (out_orphan) begin
            if (m_axis_tlast) begin
                out_orphan = 1'b0;
            end
            return;
        end

        if (out_current == null) begin
            if (!in_flight.exists(key)) begin
                error($sformatf("vector with tdest %h tid %h matches no descriptor in flight", m_axis_tdest, m_axis_tid));
                out_orphan = !m_axis_tlast;
                return;
            end
            out_current     = in_flight[key];
            out_beat        = 0;
            out_data_failed = 1'b0;
            out_current.first_out = cycle;
        end else if (key != out_current.key) begin
            error($sformatf("beat of tdest %h tid %h inside the vector of descriptor %0d (tdest %h tid %h), beat %0d",
                            m_axis_tdest, m_axis_tid, out_current.number, out_current.dest, out_current.id, out_beat));
        end

        if (out_current.rejected) begin
            if (m_axis_tdata !== '0 || m_axis_tkeep !== '1 || m_axis_tlast !== 1'b1 || m_axis_tuser !== 1'b1) begin
                error($sformatf("rejection beat of descriptor %0d: tdata zero %0b, tkeep %h, tlast %b, tuser %b",
                                out_current.number, m_axis_tdata === '0, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
            end
        end else begin
            size  = 4 << out_current.size_code;
            total = int'(out_current.count) * size;
            keep  = '1;
            if (out_beat == out_current.out_beats - 1) begin
                keep = 32'hFFFF_FFFF >> (32 - (((total - 1) % 32) + 1));
            end
            if (m_axis_tuser !== 1'b0) begin
                error($sformatf("tuser set on beat %0d of descriptor %0d", out_beat, out_current.number));
            end
            if (m_axis_tkeep !== keep) begin
                error($sformatf("tkeep %h, expected %h, on beat %0d of %0d of descriptor %0d",
                                m_axis_tkeep, keep, out_beat, out_current.out_beats, out_current.number));
            end
            if (m_axis_tlast !== (out_beat == out_current.out_beats - 1)) begin
                error($sformatf("tlast %b on beat %0d of %0d of descriptor %0d",
                                m_axis_tlast, out_beat, out_current.out_beats, out_current.number));
            end
            if (out_beat < out_current.out_beats && !out_data_failed) begin
                for (int j = 0; j < 32; j++) begin
                    if (keep[j] && out_beat * 32 + j < total
                        && m_axis_tdata[8 * j +: 8] !== out_current.expected[out_beat * 32 + j]) begin
                        error($sformatf("data of descriptor %0d (base %h, size %0d, count %0d) byte %0d is %h, expected %h",
                                        out_current.number, out_current.base, size, out_current.count,
                                        out_beat * 32 + j, m_axis_tdata[8 * j +: 8],
                                        out_current.expected[out_beat * 32 + j]));
                        out_data_failed = 1'b1;
                        break;
                    end
                end
            end
        end

        if (staging_log_on) begin
            out_current.beat_cycles.push_back(cycle);
            if (out_current.lane >= 0) begin
                staging_beat_open[out_current.number].push_back(lane_open_slots(out_current.lane));
            end
        end
        out_beat++;
        if (m_axis_tlast) begin
            out_current.last_out = cycle;
            if (out_beat != out_current.out_beats) begin
                error($sformatf("vector of descriptor %0d ended after %0d beats, expected %0d",
                                out_current.number, out_beat, out_current.out_beats));
            end
            if (out_current.lane >= 0) begin
                lane_vectors++;
                foreach (in_flight[other]) begin
                    if (in_flight[other].lane == out_current.lane && in_flight[other].order < out_current.order) begin
                        error($sformatf("vector of descriptor %0d left before that of descriptor %0d, both in lane %0d",
                                        out_current.number, in_flight[other].number, out_current.lane));
                        break;
                    end
                end
            end
            tally_vectors++;
            vectors_checked++;
            if (cycle >= window_start && cycle < window_end) begin
                if (window_first_end == 0) begin
                    window_first_end = cycle;
                end else begin
                    window_last_end = cycle;
                    window_ended += out_current.rejected ? 0 : int'(out_current.count) * (4 << out_current.size_code);
                end
            end
            release_descriptor(out_current);
            out_current = null;
        end
    endfunction

    // ========================================================================
    // Chiplet model
    // ========================================================================

    typedef struct {
        logic [39:0]     address;
        logic [9:0]      tag;
        longint unsigned stamp;
        longint unsigned due;
        bit              held;
        bit              stale;
        bit              probe;
        bit              drop;
    } pending_t;

    typedef struct {
        logic [39:0] address;
        logic [9:0]  tag;
        logic [9:0]  while_tag;
        bit          conditional;
        bit          real_data;
    } injection_t;

    typedef struct {
        int              kind[7];
        longint unsigned stamp[7];
        logic [39:0]     address[7];
        logic [9:0]      tag[7];
    } flit_info_t;

    typedef struct {
        logic [9:0]  tag;
        logic [39:0] address;
        bit          valid;
        bit          answered;
    } slot_state_t;

    localparam int KIND_NONE     = 0;
    localparam int KIND_REAL     = 1;
    localparam int KIND_POISONED = 2;
    localparam int KIND_COPY     = 3;

    pending_t    pending[$];
    injection_t  injections[$];
    flit_info_t  flit_infos[$];
    slot_state_t slot_state[512];

    int unsigned slots               = 64;
    int unsigned latency_min         = 40;
    int unsigned latency_max         = 40;
    bit          hold_all            = 1'b0;
    bit          shuffle             = 1'b0;
    int unsigned partial_percent     = 0;
    bit          pair_same_lane      = 1'b0;
    bit          spread_lanes        = 1'b0;
    bit          junk_invalid_tags   = 1'b0;
    int unsigned stale_percent       = 0;
    bit          chiplet_paused      = 1'b0;
    int          special_latency[logic [34:0]];
    int unsigned sector_latency[logic [34:0]];
    bit          hold_sector[logic [34:0]];
    int unsigned slow_percent        = 0;
    int unsigned slow_min            = 300;
    int unsigned slow_max            = 500;
    bit          storm               = 1'b0;
    int          storm_lane          = 0;
    bit          random_fields       = 1'b0;

    // reset and drain bookkeeping, in stamps (edge number minus one)
    bit              in_core_reset   = 1'b1;
    longint unsigned reset_stamp     = 0;
    longint unsigned release_stamp   = 0;
    longint unsigned drain_end       = 0;
    longint unsigned tx_allowed_from = 0;

    // retry model of the lanes: one write a cycle, one hold register, and
    // the {generation, slot} of each lane's last retry
    int unsigned     hold_count[8];
    longint unsigned hold_stamp      = 0;
    bit              kept_valid[8];
    logic [6:0]      kept_tag[8];

    // Drop backlog of one lane, for a case that sends it only returns to
    // drop. It is stepped once a stamp and adds its passed drops to
    // tally_dropped.
    localparam int   BACKLOG_LIMIT   = 127;

    bit              backlog_on      = 1'b0;
    int              backlog_lane    = 0;
    int              backlog_level   = 0;
    longint unsigned backlog_stamp   = 0;
    int unsigned     backlog_in      = 0;
    int unsigned     backlog_lost    = 0;
    int unsigned     backlog_full    = 0;

    // current flit on the receive pins
    flit_info_t      rx_flit;
    int              rx_beat         = 4;

    // per-sector request counts for directed runs
    bit          count_sectors       = 1'b0;
    int unsigned requests_of_sector[logic [34:0]];

    // probes of the issue and return stages
    int          probe_of_x[logic [34:0]];
    int unsigned probe_x_requests[int];
    longint      probe_first_tx[int];
    longint      probe_first_rx[int];
    longint      probe_second_tx[int];
    logic [9:0]  probe_first_tag[int];
    int          probe_boundary      = -1;
    bit          probe_priority      = 1'b1;

    // per lane and slot: allocations, retries, and requests that met the
    // retire of their sector's slot
    typedef struct {
        longint unsigned stamp;
        int              slot;
    } return_mark_t;

    int unsigned  slot_allocs[512];
    int unsigned  slot_retries[512];
    int unsigned  slot_retry_run[512];
    int unsigned  retried_twice       = 0;
    int unsigned  retry_run_most      = 0;
    int unsigned  slot_meets[512];
    bit           meet_tracking       = 1'b0;
    int           meet_gap            = 10;
    return_mark_t returned_at[logic [37:0]];

    // requests at the transmit pins and retries of the lane model, in
    // stamps, while a directed case follows them
    typedef struct {
        longint unsigned stamp;
        logic [9:0]      tag;
        bit              again;
    } sent_t;

    typedef struct {
        longint unsigned stamp;
        int              lane;
        logic [9:0]      tag;
    } retry_mark_t;

    bit          order_log_on        = 1'b0;
    sent_t       sent_log[$];
    retry_mark_t retry_log[$];

    longint unsigned first_request[logic [34:0]];

    // A lane whose hold register is taken retries the low half of a beat
    // unless it carries the lane's last retried tag
    function automatic bit retries_high(int lane, logic [9:0] low_tag);
        return kept_valid[lane] && low_tag[6:0] == kept_tag[lane];
    endfunction

    function automatic bit in_drain(longint unsigned stamp);
        return stamp >= release_stamp && stamp < drain_end + 2;
    endfunction

    // Sample stamps near the end of the drain are kept free, so that no
    // return lands where the engine may count it either way
    function automatic bit near_drain_end(longint unsigned stamp);
        return stamp + 12 >= drain_end && stamp <= drain_end + 12;
    endfunction

    // requests of a lane not yet answered at the receive pins
    function automatic int unsigned lane_open_slots(int lane);
        int unsigned open;
        open = 0;
        for (int slot = 0; slot < 64; slot++) begin
            if (slot_state[{3'(lane), 6'(slot)}].valid && !slot_state[{3'(lane), 6'(slot)}].answered) begin
                open++;
            end
        end
        return open;
    endfunction

    function automatic int unsigned pick_latency();
        if (slow_percent > 0 && $urandom_range(99) < slow_percent) begin
            return slow_min + $urandom_range(slow_max - slow_min);
        end
        return latency_min + $urandom_range(latency_max - latency_min);
    endfunction

    function automatic void take_request(request_t request);
        pending_t    entry;
        int unsigned index;
        logic [34:0] sector;
        slot_state_t state;
        int          probe;
        bit          retry;
        last_progress = cycle;
        sector = request.address[39:5];
        index  = {request.tag[9:7], request.tag[5:0]};

        // a beat taken at the edge before the reset fell carries the stamp of
        // the cycle before reset_stamp, and is no fault
        if (in_core_reset && request.cycle >= reset_stamp) begin
            error($sformatf("request for %h (tag %h) at stamp %0d, while core_rst_n is low",
                            request.address, request.tag, request.cycle));
        end else if (request.cycle >= reset_stamp && request.cycle < tx_allowed_from) begin
            error($sformatf("request for %h (tag %h) at stamp %0d, before the drain ends at %0d",
                            request.address, request.tag, request.cycle, tx_allowed_from));
        end

        // a request taken in reset goes back, dropped, during the drain
        if (in_core_reset) begin
            entry = '{address: request.address, tag: request.tag, stamp: request.cycle, due: 0,
                      held: 1'b0, stale: 1'b1, probe: 1'b0, drop: 1'b0};
            pending.push_back(entry);
            return;
        end

        if (request.tag[5:0] >= slots) begin
            error($sformatf("request tag %h names slot %0d of %0d", request.tag, request.tag[5:0], slots));
        end
        if (needed_check && !needed.exists(sector)) begin
            error($sformatf("request for sector %h (tag %h), which no descriptor in flight needs",
                            request.address, request.tag));
        end else if (needed.exists(sector) && needed[sector] == 1 && in_flight.exists(owner[sector])) begin
            note_lane(in_flight[owner[sector]], request.tag[9:7]);
        end

        tally_requests++;
        retry = 1'b0;
        state = slot_state[index];
        if (state.valid && !state.answered) begin
            error($sformatf("tag %h requested while request %h of its slot is still outstanding",
                            request.tag, state.tag));
        end else if (state.valid && state.tag == request.tag) begin
            if (state.address != request.address) begin
                error($sformatf("slot of tag %h reused for %h without a new generation", request.tag, request.address));
            end else begin
                tally_retried++;
                retry = 1'b1;
            end
        end else if (state.valid && stale_percent > 0 && $urandom_range(99) < stale_percent) begin
            injections.push_back('{address: state.address, tag: state.tag, while_tag: request.tag, conditional: 1'b1,
                                     real_data: 1'b0});
        end
        slot_state[index] = '{tag: request.tag, address: request.address, valid: 1'b1, answered: 1'b0};
        if (order_log_on) begin
            sent_log.push_back('{stamp: request.cycle, tag: request.tag, again: retry});
        end

        // runs of retries of one tag between allocations
        if (retry) begin
            slot_retries[index]++;
            slot_retry_run[index]++;
            if (slot_retry_run[index] == 2) begin
                retried_twice++;
            end
            if (slot_retry_run[index] > retry_run_most) begin
                retry_run_most = slot_retry_run[index];
            end
        end else begin
            slot_allocs[index]++;
            slot_retry_run[index] = 0;
            if (meet_tracking && returned_at.exists({request.tag[9:7], sector})) begin
                if (request.cycle <= returned_at[{request.tag[9:7], sector}].stamp + longint'(meet_gap)) begin
                    slot_meets[{request.tag[9:7], 6'(returned_at[{request.tag[9:7], sector}].slot)}]++;
                end
                returned_at.delete({request.tag[9:7], sector});
            end
        end

        if (staging_log_on && !retry && !first_request.exists(sector)) begin
            first_request[sector] = request.cycle;
        end

        if (count_sectors && !retry) begin
            if (requests_of_sector.exists(sector)) begin
                requests_of_sector[sector]++;
            end else begin
                requests_of_sector[sector] = 1;
            end
        end

        entry.address = request.address;
        entry.tag     = request.tag;
        entry.stamp   = request.cycle;
        entry.held    = hold_all | hold_sector.exists(sector);
        entry.stale   = 1'b0;
        entry.probe   = 1'b0;
        entry.drop    = 1'b0;
        entry.due     = request.cycle + pick_latency();
        if (sector_latency.exists(sector)) begin
            entry.due = request.cycle + sector_latency[sector];
        end
        if (probe_of_x.exists(sector) && !retry) begin
            probe = probe_of_x[sector];
            probe_x_requests[probe]++;
            if (probe_x_requests[probe] == 1) begin
                probe_first_tx[probe] = request.cycle;
                probe_first_tag[probe] = request.tag;
                entry.probe = 1'b1;
                if (special_latency.exists(sector)) begin
                    entry.due = request.cycle + special_latency[sector];
                    special_latency.delete(sector);
                end
            end else if (probe_x_requests[probe] == 2) begin
                probe_second_tx[probe] = request.cycle;
            end
        end
        pending.push_back(entry);
    endfunction

    // The lane of a descriptor shows in the tags of the sectors that it
    // alone needs
    function automatic void note_lane(Descriptor d, int lane);
        if (d.lane < 0) begin
            d.lane = lane;
        end else if (d.lane != lane) begin
            error($sformatf("descriptor %0d has requests from lanes %0d and %0d", d.number, d.lane, lane));
        end
    endfunction

    function automatic void release_held();
        foreach (pending[i]) begin
            if (pending[i].held) begin
                pending[i].held = 1'b0;
                pending[i].due  = cycle + pick_latency();
            end
        end
    endfunction

    logic [511:0] beats[4];

    function automatic void place_sector(int position, logic [255:0] data, logic [9:0] tag, bit valid);
        if (position == 0) begin
            beats[0][255:0] = data;
        end else begin
            beats[(position + 1) / 2][256 * ((position - 1) % 2) +: 256] = data;
        end
        beats[0][256 + 10 * position +: 10] = tag;
        beats[0][326 + position] = valid;
    endfunction

    // A sector fits a flit of spread lanes while its lane has fewer sectors
    // there than the beats that can take one of it
    function automatic bit spread_fits(int chosen[$], logic [2:0] lane);
        int same;
        same = 0;
        foreach (chosen[i]) begin
            if (pending[chosen[i]].tag[9:7] == lane) begin
                same++;
            end
        end
        return same < 4;
    endfunction

    // Retry storm: six sectors of one lane fill beats 1 to 3, two a beat,
    // and beat 0 takes a sector of another lane. The lane is the next one
    // from a rotating start with six sectors due, else the one with most.
    function automatic void storm_fill(int eligible[$], bit injected, ref int chosen[$], ref int position[7]);
        int by_lane[8][$];
        int lane;
        int pick;
        int from;
        for (int p = 0; p < 7; p++) begin
            position[p] = -1;
        end
        foreach (eligible[e]) begin
            if (eligible[e] >= 0) begin
                by_lane[pending[eligible[e]].tag[9:7]].push_back(eligible[e]);
            end
        end
        lane = -1;
        for (int n = 0; n < 8 && lane < 0; n++) begin
            if (by_lane[(storm_lane + n) % 8].size() >= 6) begin
                lane = (storm_lane + n) % 8;
            end
        end
        for (int n = 0; n < 8 && lane < 0; n++) begin
            if (by_lane[n].size() > 0 && (lane < 0 || by_lane[n].size() > by_lane[lane].size())) begin
                lane = n;
            end
        end
        if (lane < 0) begin
            return;
        end
        storm_lane = (lane + 1) % 8;

        for (int p = 1; p <= 6 && by_lane[lane].size() > 0; p++) begin
            pick = $urandom_range(by_lane[lane].size() - 1);
            position[p] = by_lane[lane][pick];
            by_lane[lane].delete(pick);
        end
        for (int p = injected ? 1 : 0; p < 7; p++) begin
            if (position[p] < 0) begin
                from = -1;
                for (int n = 1; n < 8 && from < 0; n++) begin
                    if (by_lane[(lane + n) % 8].size() > 0) begin
                        from = (lane + n) % 8;
                    end
                end
                if (from < 0 && by_lane[lane].size() > 0) begin
                    from = lane;
                end
                if (from >= 0) begin
                    pick = $urandom_range(by_lane[from].size() - 1);
                    position[p] = by_lane[from][pick];
                    by_lane[from].delete(pick);
                end
            end
        end
        for (int p = 0; p < 7; p++) begin
            if (position[p] >= 0) begin
                chosen.push_back(position[p]);
            end
        end
    endfunction

    // Build one flit from the pending list and injections, and queue its
    // four beats behind the PHY's receive queue
    function automatic void compose_flit();
        longint unsigned sample0;
        int              chosen[$];
        int              eligible[$];
        int              position_of[7];
        int              order[$];
        int              limit;
        int              pick;
        flit_info_t      info;
        bit              injected;
        injection_t      injection;
        int              blocked_lane;
        int              free_positions[$];
        rx_beat_t        beat;
        int              storm_position[7];

        sample0 = cycle + rx_queue.size() + 1;
        if (near_drain_end(sample0) || near_drain_end(sample0 + 3)) begin
            return;
        end

        // returns held over a core reset go back during the drain, dropped
        if (sample0 >= release_stamp + 4 && sample0 + 3 + 12 < drain_end) begin
            foreach (pending[i]) begin
                if (pending[i].stale && chosen.size() < 7) begin
                    chosen.push_back(i);
                end
            end
        end else if (sample0 >= drain_end) begin
            for (int i = pending.size() - 1; i >= 0; i--) begin
                if (pending[i].stale) begin
                    pending.delete(i);
                end
            end
        end

        if (chosen.size() == 0) begin
            foreach (pending[i]) begin
                if (pending[i].probe && !pending[i].held && pending[i].due > sample0 && pending[i].due < sample0 + 4) begin
                    return;
                end
            end
        end

        injected     = 1'b0;
        blocked_lane = -1;
        if (chosen.size() == 0 && sample0 >= drain_end + 12) begin
            while (injections.size() > 0 && !injected) begin
                injection = injections.pop_front();
                if (!injection.conditional
                    || (slot_state[{injection.while_tag[9:7], injection.while_tag[5:0]}].tag == injection.while_tag
                        && !slot_state[{injection.while_tag[9:7], injection.while_tag[5:0]}].answered)) begin
                    injected     = 1'b1;
                    blocked_lane = injection.tag[9:7];
                end
            end

            for (int i = 0; i < pending.size(); i++) begin
                if (!pending[i].held && !pending[i].stale && pending[i].due <= sample0
                    && int'(pending[i].tag[9:7]) != blocked_lane) begin
                    eligible.push_back(i);
                end else if (!shuffle && latency_min == latency_max && slow_percent == 0
                             && !pending[i].held && !pending[i].stale
                             && pending[i].due > sample0 && i > 64) begin
                    break;
                end
            end

            limit = injected ? 6 : 7;
            if (partial_percent > 0 && $urandom_range(99) < partial_percent) begin
                limit = 1 + $urandom_range(limit - 1);
            end

            // probe sectors first, then in order or at random
            foreach (eligible[e]) begin
                if (pending[eligible[e]].probe && probe_priority && chosen.size() < limit) begin
                    chosen.push_back(eligible[e]);
                    eligible[e] = -1;
                end
            end
            if (storm) begin
                storm_fill(eligible, injected, chosen, storm_position);
            end else begin
                while (chosen.size() < limit && eligible.size() > 0) begin
                    pick = shuffle ? $urandom_range(eligible.size() - 1) : 0;
                    if (eligible[pick] >= 0 && (!spread_lanes || spread_fits(chosen, pending[eligible[pick]].tag[9:7]))) begin
                        chosen.push_back(eligible[pick]);
                    end
                    eligible.delete(pick);
                end
            end
        end

        if (chosen.size() == 0 && !injected) begin
            return;
        end

        // positions of the sectors in the flit
        for (int p = 0; p < 7; p++) begin
            position_of[p] = -1;
        end
        if (injected) begin
            for (int p = 1; p < 7; p++) begin
                free_positions.push_back(p);
            end
        end else begin
            for (int p = 0; p < 7; p++) begin
                free_positions.push_back(p);
            end
        end
        if (storm) begin
            for (int p = 0; p < 7; p++) begin
                position_of[p] = storm_position[p];
            end
        end else if (pair_same_lane) begin
            // pairs of one lane go to the two halves of beats 1 to 3
            for (int i = 0; i < chosen.size(); i++) begin
                order.push_back(chosen[i]);
            end
            for (int pair_beat = 1; pair_beat <= 3; pair_beat++) begin
                for (int a = 0; a < order.size(); a++) begin
                    for (int b = a + 1; b < order.size(); b++) begin
                        if (order[a] >= 0 && order[b] >= 0 && position_of[2 * pair_beat - 1] < 0
                            && pending[order[a]].tag[9:7] == pending[order[b]].tag[9:7]) begin
                            position_of[2 * pair_beat - 1] = order[a];
                            position_of[2 * pair_beat]     = order[b];
                            order[a] = -1;
                            order[b] = -1;
                        end
                    end
                end
            end
            foreach (order[i]) begin
                if (order[i] >= 0) begin
                    for (int p = 0; p < free_positions.size(); p++) begin
                        if (position_of[free_positions[p]] < 0) begin
                            position_of[free_positions[p]] = order[i];
                            break;
                        end
                    end
                end
            end
        end else if (spread_lanes) begin
            // the two sectors of a beat go to different lanes
            foreach (chosen[i]) begin
                for (int p = 0; p < free_positions.size(); p++) begin
                    int partner;
                    partner = (free_positions[p] == 0) ? -1 : (free_positions[p] % 2) ? free_positions[p] + 1 : free_positions[p] - 1;
                    if (position_of[free_positions[p]] < 0
                        && (partner < 0 || position_of[partner] < 0
                            || pending[position_of[partner]].tag[9:7] != pending[chosen[i]].tag[9:7])) begin
                        position_of[free_positions[p]] = chosen[i];
                        break;
                    end
                end
            end
        end else if (partial_percent > 0 || random_fields) begin
            foreach (chosen[i]) begin
                pick = $urandom_range(free_positions.size() - 1);
                position_of[free_positions[pick]] = chosen[i];
                free_positions.delete(pick);
            end
        end else begin
            foreach (chosen[i]) begin
                position_of[free_positions[i]] = chosen[i];
            end
        end

        // the beats
        for (int b = 0; b < 4; b++) begin
            beats[b] = '0;
        end
        for (int p = 0; p < 7; p++) begin
            info.kind[p]    = KIND_NONE;
            info.stamp[p]   = 0;
            info.address[p] = '0;
            info.tag[p]     = '0;
        end
        if (injected) begin
            place_sector(0, sector_data(injection.address, !injection.real_data), injection.tag, 1'b1);
            info.kind[0]    = injection.real_data ? KIND_REAL : KIND_POISONED;
            info.address[0] = injection.address;
            info.tag[0]     = injection.tag;
        end
        for (int p = 0; p < 7; p++) begin
            if (position_of[p] >= 0) begin
                pending_t entry;
                entry = pending[position_of[p]];
                place_sector(p, sector_data(entry.address, entry.stale || entry.drop), entry.tag, 1'b1);
                info.kind[p]    = (entry.stale || entry.drop) ? KIND_POISONED : KIND_REAL;
                info.stamp[p]   = entry.stamp;
                info.address[p] = entry.address;
                info.tag[p]     = entry.tag;
                if (!entry.stale) begin
                    slot_state[{entry.tag[9:7], entry.tag[5:0]}].answered = 1'b1;
                end
            end else if (!(injected && p == 0)) begin
                // an empty field carries junk, at times the tag of a waiting request
                logic [9:0] junk_tag;
                junk_tag = 10'($urandom);
                if (junk_invalid_tags && pending.size() > 0) begin
                    junk_tag = pending[$urandom_range(pending.size() - 1)].tag;
                end
                place_sector(p, random_word(), junk_tag, 1'b0);
            end
        end

        // remove the chosen entries, highest index first
        for (int i = pending.size() - 1; i >= 0; i--) begin
            for (int p = 0; p < 7; p++) begin
                if (position_of[p] == i) begin
                    pending.delete(i);
                    break;
                end
            end
        end

        for (int b = 0; b < 4; b++) begin
            beat.data = beats[b];
            beat.sof  = (b == 0);
            rx_queue.push_back(beat);
        end
        flit_infos.push_back(info);
    endfunction

    // Directed flit: entries of the pending list at positions 0 to 6
    function automatic void compose_directed(int entries[$]);
        int positions[$];
        foreach (entries[i]) begin
            positions.push_back(i);
        end
        compose_placed(entries, positions);
    endfunction

    function automatic void compose_placed(int entries[$], int positions[$]);
        flit_info_t   info;
        rx_beat_t     beat;
        int           p;
        for (int b = 0; b < 4; b++) begin
            beats[b] = '0;
        end
        for (int q = 0; q < 7; q++) begin
            info.kind[q]    = KIND_NONE;
            info.stamp[q]   = 0;
            info.address[q] = '0;
            info.tag[q]     = '0;
        end
        foreach (entries[i]) begin
            p = positions[i];
            place_sector(p, sector_data(pending[entries[i]].address, 1'b0), pending[entries[i]].tag, 1'b1);
            info.kind[p]    = KIND_REAL;
            info.stamp[p]   = pending[entries[i]].stamp;
            info.address[p] = pending[entries[i]].address;
            info.tag[p]     = pending[entries[i]].tag;
            slot_state[{pending[entries[i]].tag[9:7], pending[entries[i]].tag[5:0]}].answered = 1'b1;
        end
        entries.sort();
        for (int i = entries.size() - 1; i >= 0; i--) begin
            pending.delete(entries[i]);
        end
        for (int b = 0; b < 4; b++) begin
            beat.data = beats[b];
            beat.sof  = (b == 0);
            rx_queue.push_back(beat);
        end
        flit_infos.push_back(info);
    endfunction

    // Directed flit of repeated tags with their real data. Which of them the
    // engine takes depends on its slot states, so the caller counts them.
    function automatic void compose_copies(request_t copies[$], int positions[$]);
        flit_info_t info;
        rx_beat_t   beat;
        int         p;
        for (int b = 0; b < 4; b++) begin
            beats[b] = '0;
        end
        for (int q = 0; q < 7; q++) begin
            info.kind[q]    = KIND_NONE;
            info.stamp[q]   = 0;
            info.address[q] = '0;
            info.tag[q]     = '0;
        end
        foreach (copies[i]) begin
            p = positions[i];
            place_sector(p, sector_data(copies[i].address, 1'b0), copies[i].tag, 1'b1);
            info.kind[p]    = KIND_COPY;
            info.address[p] = copies[i].address;
            info.tag[p]     = copies[i].tag;
        end
        for (int b = 0; b < 4; b++) begin
            beat.data = beats[b];
            beat.sof  = (b == 0);
            rx_queue.push_back(beat);
        end
        flit_infos.push_back(info);
    endfunction

    // Flit position of half h (0 low, 1 high) of beat n, counted through
    // consecutive flits. Beat 0 of a flit holds one sector.
    function automatic int beat_place(int n, int half);
        return 7 * (n / 4) + ((n % 4 == 0) ? 0 : 2 * (n % 4) - 1 + half);
    endfunction

    // Consecutive directed flits of real returns, found in the pending list
    // by tag, and of copies with their real data. Item i goes to flit
    // places[i] / 7 at position places[i] % 7.
    function automatic void compose_sequence(request_t items[$], bit copy[$], int places[$]);
        flit_info_t info;
        rx_beat_t   beat;
        int         flits;
        int         p;
        int         found;
        flits = 0;
        foreach (places[i]) begin
            if (places[i] / 7 + 1 > flits) begin
                flits = places[i] / 7 + 1;
            end
        end
        for (int f = 0; f < flits; f++) begin
            for (int b = 0; b < 4; b++) begin
                beats[b] = '0;
            end
            for (int q = 0; q < 7; q++) begin
                info.kind[q]    = KIND_NONE;
                info.stamp[q]   = 0;
                info.address[q] = '0;
                info.tag[q]     = '0;
            end
            foreach (items[i]) begin
                if (places[i] / 7 != f) begin
                    continue;
                end
                p = places[i] % 7;
                place_sector(p, sector_data(items[i].address, 1'b0), items[i].tag, 1'b1);
                info.kind[p]    = copy[i] ? KIND_COPY : KIND_REAL;
                info.address[p] = items[i].address;
                info.tag[p]     = items[i].tag;
                if (!copy[i]) begin
                    found = -1;
                    foreach (pending[j]) begin
                        if (found < 0 && pending[j].tag == items[i].tag && !pending[j].stale) begin
                            found = j;
                        end
                    end
                    if (found < 0) begin
                        error($sformatf("bench: no request of tag %h waits at the chiplet", items[i].tag));
                    end else begin
                        info.stamp[p] = pending[found].stamp;
                        slot_state[{items[i].tag[9:7], items[i].tag[5:0]}].answered = 1'b1;
                        pending.delete(found);
                    end
                end
            end
            for (int b = 0; b < 4; b++) begin
                beat.data = beats[b];
                beat.sof  = (b == 0);
                rx_queue.push_back(beat);
            end
            flit_infos.push_back(info);
        end
    endfunction

    // Directed flit of returns that the engine must drop
    function automatic void compose_poisoned(request_t drops[$], int positions[$]);
        flit_info_t info;
        rx_beat_t   beat;
        int         p;
        for (int b = 0; b < 4; b++) begin
            beats[b] = '0;
        end
        for (int q = 0; q < 7; q++) begin
            info.kind[q]    = KIND_NONE;
            info.stamp[q]   = 0;
            info.address[q] = '0;
            info.tag[q]     = '0;
        end
        foreach (drops[i]) begin
            p = positions[i];
            place_sector(p, sector_data(drops[i].address, 1'b1), drops[i].tag, 1'b1);
            info.kind[p]    = KIND_POISONED;
            info.address[p] = drops[i].address;
            info.tag[p]     = drops[i].tag;
        end
        for (int b = 0; b < 4; b++) begin
            beat.data = beats[b];
            beat.sof  = (b == 0);
            rx_queue.push_back(beat);
        end
        flit_infos.push_back(info);
    endfunction

    // One cycle of the lane's drop backlog. A cycle with a drop or a
    // backlog passes one drop to RETURNS_DROPPED, and a drop beyond the
    // limit is lost.
    function automatic void backlog_step(int drops);
        bit passed;
        passed = drops > 0 || backlog_level > 0;
        backlog_in    += drops;
        backlog_level += drops - int'(passed);
        if (backlog_level > BACKLOG_LIMIT) begin
            backlog_lost  += backlog_level - BACKLOG_LIMIT;
            backlog_level  = BACKLOG_LIMIT;
        end
        if (backlog_level == BACKLOG_LIMIT) begin
            backlog_full++;
        end
        tally_dropped += int'(passed);
    endfunction

    // Stamps without a beat up to and including the given one. In the first
    // of them the lane writes the sector left in its hold register.
    function automatic void backlog_idle(longint unsigned last_stamp);
        while (backlog_stamp < last_stamp) begin
            backlog_stamp++;
            backlog_step((backlog_stamp == hold_stamp + 1) ? int'(hold_count[backlog_lane]) : 0);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Full-rate watch
    // ------------------------------------------------------------------------

    localparam int RATE_SETTLE   = 1000;
    localparam int RATE_WINDOW   = 20000;
    localparam int RATE_SEARCH   = 10000;
    localparam int RATE_FULL     = 7 * RATE_WINDOW / 4;
    localparam int RATE_SHOWN    = 6;

    localparam int RATE_IDLE     = 0;
    localparam int RATE_SETTLING = 1;
    localparam int RATE_COUNTING = 2;

    int              rate_state      = RATE_IDLE;
    bit              rate_in_run     = 1'b0;
    longint unsigned rate_run_start  = 0;
    longint unsigned rate_next       = 0;
    int unsigned     rate_misses     = 0;
    string           rate_places     = "";

    function automatic void rate_missed(string place);
        rate_misses++;
        if (rate_misses == 1) begin
            rate_places = place;
        end else if (rate_misses <= RATE_SHOWN) begin
            rate_places = {rate_places, "; ", place};
        end else if (rate_misses == RATE_SHOWN + 1) begin
            rate_places = {rate_places, "; ..."};
        end
    endfunction

    // While settling, a run of full flits back to back opens the window once
    // it covers RATE_SETTLE cycles. In the window every flit start is
    // expected 4 cycles after the last one.
    function automatic void rate_flit(longint unsigned stamp, int sectors);
        if (rate_state == RATE_SETTLING) begin
            if (sectors < 7) begin
                rate_in_run = 1'b0;
            end else if (!rate_in_run || stamp != rate_next) begin
                rate_in_run    = 1'b1;
                rate_run_start = stamp;
            end
            rate_next = stamp + 4;
            if (rate_in_run && rate_next >= rate_run_start + RATE_SETTLE) begin
                window_start = rate_next;
                window_end   = rate_next + RATE_WINDOW;
                rate_state   = RATE_COUNTING;
            end
        end else if (rate_state == RATE_COUNTING && stamp >= window_start && stamp < window_end) begin
            if (stamp > rate_next) begin
                rate_missed($sformatf("no flit from %0d to %0d", rate_next, stamp - 1));
            end
            if (sectors < 7) begin
                rate_missed($sformatf("%0d sectors at %0d", sectors, stamp));
            end
            rate_next = stamp + 4;
        end
    endfunction

    // Follow every beat that the PHY drove: drops, the retry model, latency
    function automatic void follow_receive();
        rx_record_t      record;
        longint unsigned stamp;
        logic [9:0]      lane_tags[8][$];
        bit              draining;
        int              first;
        int              last;
        int              waiting;
        int              probe;
        int              retried;
        int              written;
        logic [9:0]      retried_tag;
        logic [9:0]      copy_tags[8][$];
        int              index;
        int              sectors;
        while (rx_log.size() > 0) begin
            record = rx_log.pop_front();
            stamp  = record.cycle + 1;
            if (record.sof) begin
                if (flit_infos.size() == 0) begin
                    error("bench: a flit left the PHY that the chiplet did not build");
                    continue;
                end
                rx_flit = flit_infos.pop_front();
                rx_beat = 0;
                sectors = 0;
                for (int p = 0; p < 7; p++) begin
                    if (rx_flit.kind[p] == KIND_REAL) begin
                        sectors++;
                    end
                end
                if (stamp >= window_start && stamp < window_end) begin
                    window_sectors += sectors;
                end
                rate_flit(stamp, sectors);
            end else begin
                rx_beat++;
            end
            if (rx_beat > 3) begin
                error("bench: receive beat outside a flit");
                continue;
            end
            last_progress = cycle;

            first = (rx_beat == 0) ? 0 : 2 * rx_beat - 1;
            last  = (rx_beat == 0) ? 0 : 2 * rx_beat;
            for (int l = 0; l < 8; l++) begin
                lane_tags[l].delete();
                copy_tags[l].delete();
            end

            // sampled while the core was in reset: not seen
            if (stamp >= reset_stamp && stamp < release_stamp) begin
                continue;
            end

            for (int p = first; p <= last; p++) begin
                if (rx_flit.kind[p] == KIND_NONE) begin
                    continue;
                end
                lane_tags[rx_flit.tag[p][9:7]].push_back(rx_flit.tag[p]);
                if (in_drain(stamp)) begin
                    tally_dropped++;
                    expected_irq |= IRQ_DROPPED;
                    continue;
                end
                if (backlog_on && rx_flit.tag[p][9:7] == backlog_lane && rx_flit.kind[p] != KIND_POISONED) begin
                    error($sformatf("bench: tag %h, not one to drop, reached the lane of the backlog model", rx_flit.tag[p]));
                end
                if (rx_flit.kind[p] == KIND_COPY) begin
                    copy_tags[rx_flit.tag[p][9:7]].push_back(rx_flit.tag[p]);
                    continue;
                end else if (rx_flit.kind[p] == KIND_POISONED) begin
                    if (!backlog_on || rx_flit.tag[p][9:7] != backlog_lane) begin
                        tally_dropped++;
                    end
                    expected_irq |= IRQ_DROPPED;
                end else begin
                    tally_real++;
                    if (meet_tracking) begin
                        returned_at[{rx_flit.tag[p][9:7], rx_flit.address[p][39:5]}] = '{stamp: stamp, slot: int'(rx_flit.tag[p][5:0])};
                    end
                    if (stamp >= window_start && stamp < window_end) begin
                        window_latency += stamp - rx_flit.stamp[p];
                        window_latency_n++;
                    end
                    if (probe_of_x.exists(rx_flit.address[p][39:5])) begin
                        probe = probe_of_x[rx_flit.address[p][39:5]];
                        if (probe_first_rx[probe] < 0) begin
                            probe_first_rx[probe] = stamp;
                        end
                    end
                end
            end

            // The select stage runs through the drain and keeps the tags it
            // retries there, although the lanes drop every sector
            draining = in_drain(stamp);
            if (backlog_on && !draining) begin
                backlog_idle(stamp - 1);
            end
            if (stamp > hold_stamp + 1) begin
                for (int l = 0; l < 8; l++) begin
                    hold_count[l] = 0;
                end
            end
            for (int l = 0; l < 8; l++) begin
                waiting = hold_count[l] + lane_tags[l].size();
                written = (waiting > 0) ? 1 : 0;
                waiting -= written;
                hold_count[l] = (waiting > 0) ? 1 : 0;
                retried = waiting - hold_count[l];

                // retried half
                retried_tag = '0;
                if (retried > 0) begin
                    retried_tag   = retries_high(l, lane_tags[l][0]) ? lane_tags[l][1] : lane_tags[l][0];
                    kept_valid[l] = 1'b1;
                    kept_tag[l]   = retried_tag[6:0];
                end
                if (draining) begin
                    continue;
                end

                // In the backlog model's lane every sector is dropped, the
                // retried ones too
                if (backlog_on && l == backlog_lane) begin
                    backlog_step(written + retried);
                    backlog_stamp = stamp;
                    retried       = 0;
                end
                tally_retries += retried;
                if (stamp >= window_start && stamp < window_end) begin
                    window_retries += retried;
                end
                if (retried > 0 && order_log_on) begin
                    retry_log.push_back('{stamp: stamp, lane: l, tag: retried_tag});
                end

                // A copy retried while its tag's request is out lets the
                // lane request the tag a second time, which the request
                // check would take for a fault, so no run may send one
                for (int c = 0; c < copy_tags[l].size(); c++) begin
                    index = {copy_tags[l][c][9:7], copy_tags[l][c][5:0]};
                    if (retried > 0 && slot_state[index].valid && slot_state[index].tag == copy_tags[l][c]
                        && !slot_state[index].answered) begin
                        error($sformatf("bench: a copy of tag %h may have been retried after the tag's request left",
                                        copy_tags[l][c]));
                    end
                end
            end
            hold_stamp = stamp;
        end
    endfunction

    // ========================================================================
    // Core-domain sampling, checks and the chiplet, at each falling edge
    // ========================================================================

    bit clock_mismatch_seen = 1'b0;

    always @(negedge core_clk) begin
        if (!monitors_off) begin
            if (phy_cycle != cycle && !clock_mismatch_seen) begin
                error($sformatf("the PHY counts %0d clock edges and the core %0d", phy_cycle, cycle));
                clock_mismatch_seen = 1'b1;
            end

            if (checks_on && !core_rst_n) begin
                if (s_axis_tready !== 1'b0) begin
                    error($sformatf("s_axis_tready is %b while core_rst_n is low", s_axis_tready));
                end
                if (m_axis_tvalid !== 1'b0) begin
                    error($sformatf("m_axis_tvalid is %b while core_rst_n is low", m_axis_tvalid));
                end
            end else if (checks_on && $isunknown({s_axis_tready, m_axis_tvalid})) begin
                error($sformatf("s_axis_tready %b or m_axis_tvalid %b unknown", s_axis_tready, m_axis_tvalid));
            end

            stream_fire = core_rst_n && s_axis_tvalid && (s_axis_tready === 1'b1);
            if (core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
                vector_beat();
            end

            while (tx_requests.size() > 0) begin
                take_request(tx_requests.pop_front());
            end
            if (rx_queue.size() < 4 && core_rst_n && !chiplet_paused) begin
                compose_flit();
            end
            follow_receive();
            if (backlog_on) begin
                backlog_idle(cycle);
            end
            record_history();

            if (cycle > max_cycles) begin
                error($sformatf("watchdog: the run passed %0d cycles", max_cycles));
                finish_run();
            end
            if (busy() && cycle > last_progress + stall_limit) begin
                error($sformatf("watchdog: no progress for %0d cycles (%0d descriptors in flight, %0d beats queued, %0d requests at the chiplet)",
                                stall_limit, in_flight.size(), stream_queue.size(), pending.size()));
                dump_state();
                finish_run();
            end
        end
    end

    function automatic bit busy();
        return in_flight.size() > 0 || !stream_idle();
    endfunction

    function automatic void dump_state();
        int shown;
        shown = 0;
        foreach (in_flight[key]) begin
            if (shown < 8) begin
                $display("  in flight: descriptor %0d tdest %h tid %h base %h size code %0d count %0d",
                         in_flight[key].number, in_flight[key].dest, in_flight[key].id, in_flight[key].base,
                         in_flight[key].size_code, in_flight[key].count);
            end
            shown++;
        end
        $display("  pending requests %0d, first %s", pending.size(),
                 pending.size() > 0 ? $sformatf("tag %h due %0d held %0d", pending[0].tag, pending[0].due, pending[0].held) : "none");
    endfunction

    // ========================================================================
    // Stream drivers, at each rising edge
    // ========================================================================

    int unsigned m_ready_percent = 100;
    int unsigned m_ready_period  = 0;
    int          feed_kind       = 0;
    bit          feed_on         = 1'b0;
    bit          feed_rejects    = 1'b0;
    logic [39:0] dense_cursor    = 40'h0;

    localparam int FEED_SHORT16  = 1;
    localparam int FEED_LONG16   = 2;
    localparam int FEED_DENSE32  = 3;
    localparam int FEED_DENSE4   = 4;
    localparam int FEED_DENSE8   = 5;
    localparam int FEED_RANDOM   = 6;
    localparam int FEED_HOT      = 7;

    logic [39:0] hot_base        = 40'h5A_0000_0000;
    int unsigned hot_sectors     = 12;

    initial begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = '0;
        s_axis_tlast  = 1'b0;
        m_axis_tready = 1'b0;
    end

    always @(posedge core_clk) begin
        stream_beat_t beat;
        bit           fired;
        fired = stream_fire;
        if (stream_fire) begin
            beat = stream_queue.pop_front();
            last_progress = cycle;
            if (beat.first) begin
                beat_taken(1'b1, descriptors[beat.number].rejected);
                header_taken(descriptors[beat.number]);
            end else begin
                beat_taken(1'b0, 1'b0);
            end
            stream_partial        = !beat.final_beat;
            stream_partial_number = beat.number;
        end
        stream_fire = 1'b0;

        while (feed_on && inbox.size() == 0 && stream_queue.size() < 24) begin
            inbox.push_back(feed_descriptor());
        end
        while (inbox.size() > 0) begin
            expand_descriptor(inbox.pop_front());
        end

        // a beat once offered stays until it is taken
        if (stream_queue.size() > 0 && ((s_axis_tvalid && !fired) || $urandom_range(99) >= stream_gap_percent)) begin
            s_axis_tvalid <= 1'b1;
            s_axis_tdata  <= stream_queue[0].data;
            s_axis_tlast  <= stream_queue[0].last;
        end else begin
            s_axis_tvalid <= 1'b0;
            s_axis_tlast  <= 1'b0;
        end

        // single beats with gaps
        if (m_ready_period > 0) begin
            m_axis_tready <= (cycle % m_ready_period == 0);
        end else begin
            m_axis_tready <= ($urandom_range(99) < m_ready_percent);
        end
    end

    function automatic logic [39:0] random_base(int unsigned size);
        logic [39:0] base;
        base = {$urandom, $urandom};
        return base & ~40'(size - 1);
    endfunction

    function automatic Descriptor feed_descriptor();
        Descriptor   d;
        case (feed_kind)
            FEED_SHORT16, FEED_LONG16: begin
                d = new_descriptor(random_base(16), 3'd2, (feed_kind == FEED_SHORT16) ? 16'd8 : 16'd128);
                foreach (d.indices[k]) begin
                    d.indices[k] = $urandom;
                end
            end
            FEED_DENSE32: begin
                d = new_descriptor(dense_cursor, 3'd3, 16'd64);
                foreach (d.indices[k]) begin
                    d.indices[k] = k;
                end
                dense_cursor = dense_cursor + 40'd2048;
            end
            FEED_DENSE4: begin
                d = new_descriptor(dense_cursor | 40'(4 * $urandom_range(1)), 3'd0, 16'd256);
                foreach (d.indices[k]) begin
                    d.indices[k] = k;
                end
                dense_cursor = dense_cursor + 40'd2048;
            end
            FEED_DENSE8: begin
                d = new_descriptor(dense_cursor, 3'd1, 16'd256);
                foreach (d.indices[k]) begin
                    d.indices[k] = k;
                end
                dense_cursor = dense_cursor + 40'd2048;
            end
            FEED_HOT: begin
                d = new_descriptor(hot_base, 3'($urandom_range(1)), 16'(8 + $urandom_range(56)));
                foreach (d.indices[k]) begin
                    d.indices[k] = $urandom_range(hot_sectors * 32 / (4 << d.size_code) - 1);
                end
            end
            default: begin
                d = random_descriptor(feed_rejects);
            end
        endcase
        return d;
    endfunction

    function automatic Descriptor random_descriptor(bit allow_reject);
        Descriptor   d;
        int unsigned size_code;
        int unsigned size;
        int unsigned count;
        int unsigned most;
        int unsigned style;
        logic [39:0] base;
        logic [31:0] start;
        size_code = $urandom_range(3);
        size      = 4 << size_code;
        most      = (2048 / size < 256) ? 2048 / size : 256;
        case ($urandom_range(9))
            0, 1, 2: count = 1 + $urandom_range(7);
            3, 4, 5, 6: count = 9 + $urandom_range(55);
            default: count = 1 + $urandom_range(most - 1);
        endcase
        base = random_base(size);
        if ($urandom_range(9) == 0) begin
            base = (40'hFF_FFFF_FFFF - 40'(count * size / 2)) & ~40'(size - 1);
        end

        if (allow_reject && $urandom_range(19) == 0) begin
            case ($urandom_range(3))
                0: d = new_descriptor(base, 3'(4 + $urandom_range(3)), 16'(count));
                1: d = new_descriptor(base | 40'(size / 2), 3'(size_code), 16'(count));
                2: d = new_descriptor(base, 3'(size_code), ($urandom_range(1) == 0) ? 16'd0 : 16'(257 + $urandom_range(1000)));
                default: d = new_descriptor(base, 3'(size_code), 16'(most + 1));
            endcase
            d.reject_beats = 1 + $urandom_range(3);
            return d;
        end

        d     = new_descriptor(base, 3'(size_code), 16'(count));
        style = $urandom_range(3);
        start = $urandom;
        foreach (d.indices[k]) begin
            case (style)
                0: d.indices[k] = $urandom;
                1: d.indices[k] = start + k;
                2: d.indices[k] = $urandom_range(31);
                default: d.indices[k] = (k > 0 && $urandom_range(3) == 0) ? d.indices[k - 1] : start + 2 * k;
            endcase
        end
        return d;
    endfunction

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    bit              lite_random         = 1'b0;
    bit              write_waiting       = 1'b0;
    bit              read_waiting        = 1'b0;
    longint unsigned write_accept_cycle  = 0;
    longint unsigned read_accept_cycle   = 0;
    longint unsigned write_done_cycle    = 0;
    longint unsigned read_done_cycle     = 0;
    localparam realtime DRIVE_SKEW       = 0.05;

    initial begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = '0;
        s_axil_wvalid  = 1'b0;
        s_axil_wdata   = '0;
        s_axil_wstrb   = '0;
        s_axil_bready  = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_araddr  = '0;
        s_axil_rready  = 1'b0;
    end

    // the last core falling edge before a lite rising edge
    task automatic lite_sample();
        do begin
            @(negedge core_clk);
        end while (lite_clk !== 1'b0);
    endtask

    task automatic lite_edge();
        @(posedge lite_clk);
        #(DRIVE_SKEW);
    endtask

    // One process a channel drives every access, so that the many call
    // sites below stay small
    task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit abandoned);
        bit          address_done;
        bit          data_done;
        bit          address_fire;
        bit          data_fire;
        bit          response_fire;
        int          skew;
        longint unsigned start;
        address_done = 1'b0;
        data_done    = 1'b0;
        abandoned    = 1'b0;
        response     = 2'bxx;
        skew         = lite_random ? $urandom_range(2) : 0;
        if (!lite_rst_n) begin
            abandoned = 1'b1;
            return;
        end
        start = lite_cycle;
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = address;
        s_axil_wvalid  = (skew == 0);
        s_axil_wdata   = data;
        s_axil_wstrb   = strobe;
        s_axil_bready  = !lite_random || $urandom_range(1);
        forever begin
            lite_sample();
            if (!lite_rst_n) begin
                abandoned = 1'b1;
                break;
            end
            address_fire  = s_axil_awvalid && s_axil_awready === 1'b1;
            data_fire     = s_axil_wvalid && s_axil_wready === 1'b1;
            response_fire = address_done && data_done && s_axil_bvalid === 1'b1 && s_axil_bready;
            if (response_fire) begin
                response = s_axil_bresp;
            end
            lite_edge();
            if (address_fire) begin
                address_done   = 1'b1;
                s_axil_awvalid = 1'b0;
            end
            if (data_fire) begin
                data_done     = 1'b1;
                s_axil_wvalid = 1'b0;
            end
            if ((address_fire || data_fire) && address_done && data_done) begin
                write_accept_cycle = cycle;
                write_waiting      = 1'b1;
            end
            if (!data_done && !s_axil_wvalid && lite_cycle >= start + skew) begin
                s_axil_wvalid = 1'b1;
            end
            if (response_fire) begin
                write_done_cycle = cycle;
                write_waiting    = 1'b0;
                s_axil_bready    = 1'b0;
                break;
            end
            if (address_done && data_done) begin
                s_axil_bready = !lite_random || $urandom_range(1);
            end
            if (lite_cycle > start + 3000) begin
                error($sformatf("AXI4-Lite write to %h: no %s after 3000 cycles", address,
                                (address_done && data_done) ? "response" : "acceptance"));
                abandoned = 1'b1;
                break;
            end
        end
        if (abandoned) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid  = 1'b0;
            s_axil_bready  = 1'b0;
            write_waiting  = 1'b0;
        end
    endtask

    task automatic serve_read(input logic [11:0] address, output logic [31:0] data,
                              output logic [1:0] response, output bit abandoned);
        bit          address_done;
        bit          address_fire;
        bit          data_fire;
        longint unsigned start;
        address_done = 1'b0;
        abandoned    = 1'b0;
        response     = 2'bxx;
        data         = 'x;
        if (!lite_rst_n) begin
            abandoned = 1'b1;
            return;
        end
        start = lite_cycle;
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = address;
        s_axil_rready  = !lite_random || $urandom_range(1);
        forever begin
            lite_sample();
            if (!lite_rst_n) begin
                abandoned = 1'b1;
                break;
            end
            address_fire = s_axil_arvalid && s_axil_arready === 1'b1;
            data_fire    = address_done && s_axil_rvalid === 1'b1 && s_axil_rready;
            if (data_fire) begin
                data     = s_axil_rdata;
                response = s_axil_rresp;
            end
            lite_edge();
            if (address_fire) begin
                address_done      = 1'b1;
                s_axil_arvalid    = 1'b0;
                read_accept_cycle = cycle;
                read_waiting      = 1'b1;
            end
            if (data_fire) begin
                read_done_cycle = cycle;
                read_waiting    = 1'b0;
                s_axil_rready   = 1'b0;
                break;
            end
            if (address_done) begin
                s_axil_rready = !lite_random || $urandom_range(1);
            end
            if (lite_cycle > start + 3000) begin
                error($sformatf("AXI4-Lite read of %h: no %s after 3000 cycles", address,
                                address_done ? "data" : "acceptance"));
                abandoned = 1'b1;
                break;
            end
        end
        if (abandoned) begin
            s_axil_arvalid = 1'b0;
            s_axil_rready  = 1'b0;
            read_waiting   = 1'b0;
        end
    endtask

    typedef struct {
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
    } lite_job_t;

    lite_job_t   write_jobs[$];
    lite_job_t   read_jobs[$];
    int unsigned write_posted        = 0;
    int unsigned write_served        = 0;
    int unsigned read_posted         = 0;
    int unsigned read_served         = 0;
    logic [1:0]  write_result        = 2'b00;
    bit          write_result_lost   = 1'b0;
    logic [31:0] read_result         = '0;
    logic [1:0]  read_result_status  = 2'b00;
    bit          read_result_lost    = 1'b0;

    always begin
        lite_job_t  job;
        logic [1:0] response;
        bit         abandoned;
        lite_edge();
        if (write_jobs.size() > 0) begin
            job = write_jobs.pop_front();
            serve_write(job.address, job.data, job.strobe, response, abandoned);
            write_result      = response;
            write_result_lost = abandoned;
            write_served++;
        end
    end

    always begin
        lite_job_t   job;
        logic [31:0] data;
        logic [1:0]  response;
        bit          abandoned;
        lite_edge();
        if (read_jobs.size() > 0) begin
            job = read_jobs.pop_front();
            serve_read(job.address, data, response, abandoned);
            read_result        = data;
            read_result_status = response;
            read_result_lost   = abandoned;
            read_served++;
        end
    end

    task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, output bit abandoned);
        int unsigned ticket;
        write_jobs.push_back('{address: address, data: data, strobe: strobe});
        write_posted++;
        ticket = write_posted;
        while (write_served < ticket) begin
            @(negedge core_clk);
        end
        response  = write_result;
        abandoned = write_result_lost;
    endtask

    task automatic lite_read(input logic [11:0] address, output logic [31:0] data,
                             output logic [1:0] response, output bit abandoned);
        int unsigned ticket;
        read_jobs.push_back('{address: address, data: 32'h0, strobe: 4'h0});
        read_posted++;
        ticket = read_posted;
        while (read_served < ticket) begin
            @(negedge core_clk);
        end
        data      = read_result;
        response  = read_result_status;
        abandoned = read_result_lost;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [1:0] response;
        bit         abandoned;
        lite_write(address, data, 4'hF, response, abandoned);
        if (!abandoned && response !== OKAY) begin
            error($sformatf("write of %h to %h: response %b, expected OKAY", data, address, response));
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        bit         abandoned;
        lite_read(address, data, response, abandoned);
        if (!abandoned && response !== OKAY) begin
            error($sformatf("read of %h: response %b, expected OKAY", address, response));
        end
        if (!abandoned && $isunknown(data)) begin
            error($sformatf("read of %h returned unknown bits %h", address, data));
        end
    endtask

    task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                              input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (value & mask)) begin
            error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
        end
    endtask

    // Response and readiness checks on the register port
    always begin
        lite_sample();
        if (checks_on && !monitors_off) begin
            if (!lite_rst_n) begin
                if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'b0) begin
                    error($sformatf("lite port not idle in reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                                    s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq));
                end
            end else begin
                if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq})) begin
                    error("lite port control outputs unknown");
                end
                if (s_axil_bvalid === 1'b1 && !write_waiting) begin
                    error("bvalid with no write waiting for its response");
                end
                if (s_axil_rvalid === 1'b1 && !read_waiting) begin
                    error("rvalid with no read waiting for its data");
                end
            end
        end
    end

    // ========================================================================
    // Counters read in traffic
    // ========================================================================

    localparam int C_ACCEPTED = 0;
    localparam int C_REJECTED = 1;
    localparam int C_FRAMING  = 2;
    localparam int C_REQUESTS = 3;
    localparam int C_RETURNS  = 4;
    localparam int C_DROPPED  = 5;
    localparam int C_REREADS  = 6;
    localparam int C_RETRIES  = 7;
    localparam int C_VECTORS  = 8;
    localparam int COUNTERS   = 9;
    localparam int HISTORY    = 4096;

    localparam logic [11:0] COUNTER_ADDRESS[COUNTERS] = '{
        REG_DESC_ACCEPTED, REG_DESC_REJECTED, REG_FRAMING_ERRORS, REG_SECTOR_REQUESTS, REG_SECTOR_RETURNS,
        REG_RETURNS_DROPPED, REG_SECTOR_REREADS, REG_RETRIES, REG_VECTORS_OUT};

    string counter_name[COUNTERS] = '{
        "DESC_ACCEPTED", "DESC_REJECTED", "FRAMING_ERRORS", "SECTOR_REQUESTS", "SECTOR_RETURNS",
        "RETURNS_DROPPED", "SECTOR_REREADS", "RETRIES", "VECTORS_OUT"};

    // Cycles by which a counter may trail (before) or lead (after) the
    // testbench's own count at the ports. Returns, drops and retries count
    // in the lane, up to eight cycles after the receive pins.
    int lag_before[COUNTERS] = '{2, 2, 2, 2, 10, 10, 2, 10, 2};
    int lag_after[COUNTERS]  = '{2, 2, 2, 2, 2, 2, 2, 2, 2};

    typedef struct {
        int              counter;
        logic [31:0]     value;
        longint unsigned accept;
        longint unsigned done;
        int unsigned     epoch;
    } watch_read_t;

    int unsigned     history[COUNTERS][HISTORY];
    int unsigned     history_parsed[2][HISTORY];
    longint unsigned history_from    = 0;
    int unsigned     counter_epoch   = 0;
    bit              watch_on        = 1'b0;
    int              watch_list[$];
    watch_read_t     watch_queue[$];
    logic [31:0]     watch_last[COUNTERS];
    bit              watch_seen[COUNTERS];
    int              lag_need_before[COUNTERS];
    int              lag_need_after[COUNTERS];
    int unsigned     watch_checked[COUNTERS];
    int unsigned     carry_hits      = 0;

    function automatic int unsigned tally_of(int counter);
        case (counter)
            C_ACCEPTED: return tally_accepted;
            C_REJECTED: return tally_rejected;
            C_FRAMING:  return tally_framing;
            C_REQUESTS: return tally_requests;
            C_RETURNS:  return tally_real - tally_retries;
            C_DROPPED:  return tally_dropped;
            C_RETRIES:  return tally_retries;
            C_VECTORS:  return tally_vectors;
            default:    return 0;
        endcase
    endfunction

    function automatic void record_history();
        for (int k = 0; k < COUNTERS; k++) begin
            history[k][cycle % HISTORY] = tally_of(k);
        end
        history_parsed[C_ACCEPTED][cycle % HISTORY] = parsed_accepted;
        history_parsed[C_REJECTED][cycle % HISTORY] = parsed_rejected;
    endfunction

    function automatic void counters_cleared();
        counter_epoch++;
        history_from = cycle;
        for (int k = 0; k < COUNTERS; k++) begin
            watch_seen[k] = 1'b0;
        end
    endfunction

    // A read lies between the port counts a lag before its address was
    // taken and a lag after its data came back, and never goes down
    function automatic void check_watch(watch_read_t entry);
        int              k;
        int unsigned     low;
        int unsigned     high;
        int              need;
        longint unsigned from;
        longint unsigned to;
        k = entry.counter;
        if (entry.epoch != counter_epoch || entry.accept < history_from + 64 || in_core_reset) begin
            return;
        end
        from = entry.accept - longint'(lag_before[k]);
        to   = entry.done + longint'(lag_after[k]);
        if (k == C_REREADS) begin
            low  = watch_seen[k] ? watch_last[k] : 0;
            high = history[C_REQUESTS][to % HISTORY];
        end else if (k == C_ACCEPTED || k == C_REJECTED) begin
            low  = history_parsed[k][from % HISTORY];
            high = history[k][to % HISTORY];
        end else begin
            low  = history[k][from % HISTORY];
            high = history[k][to % HISTORY];
        end
        if (entry.value < low || entry.value > high) begin
            error($sformatf("%s read %0d in traffic, the ports give %0d to %0d (address taken at cycle %0d, data at %0d)",
                            counter_name[k], entry.value, low, high, entry.accept, entry.done));
        end
        if (watch_seen[k] && entry.value < watch_last[k]) begin
            error($sformatf("%s read %0d after %0d", counter_name[k], entry.value, watch_last[k]));
        end
        watch_last[k] = entry.value;
        watch_seen[k] = 1'b1;
        watch_checked[k]++;
        if (k != C_REREADS) begin
            need = 0;
            while (need < 64 && history[k][(entry.accept - longint'(need)) % HISTORY] > entry.value) begin
                need++;
            end
            if (need > lag_need_before[k]) begin
                lag_need_before[k] = need;
            end
            need = 0;
            while (need < 40 && history[k][(entry.done + longint'(need)) % HISTORY] < entry.value) begin
                need++;
            end
            if (need > lag_need_after[k]) begin
                lag_need_after[k] = need;
            end
        end
    endfunction

    always @(negedge core_clk) begin
        while (watch_queue.size() > 0 && watch_queue[0].done + 48 < cycle) begin
            check_watch(watch_queue.pop_front());
        end
    end

    always begin
        logic [31:0] data;
        logic [1:0]  response;
        bit          abandoned;
        int unsigned position;
        watch_read_t entry;
        @(negedge core_clk);
        while (watch_on && watch_list.size() > 0 && !finishing) begin
            entry.counter = watch_list[position % watch_list.size()];
            entry.epoch   = counter_epoch;
            position++;
            lite_read(COUNTER_ADDRESS[entry.counter], data, response, abandoned);
            if (!abandoned && response === OKAY && !$isunknown(data)) begin
                entry.value  = data;
                entry.accept = read_accept_cycle;
                entry.done   = read_done_cycle;
                watch_queue.push_back(entry);
            end
        end
    end

    task automatic watch_counters(input int counters[$]);
        watch_list = counters;
        watch_on   = 1'b1;
    endtask

    task automatic watch_stop();
        watch_on = 1'b0;
        while (read_posted != read_served) begin
            @(negedge core_clk);
        end
        wait_cycles(50);
    endtask

    function automatic void watch_note();
        string text;
        int    total;
        text  = "";
        total = 0;
        for (int k = 0; k < COUNTERS; k++) begin
            if (watch_checked[k] > 0) begin
                text = {text, $sformatf(" %s %0d (lag %0d/%0d)", counter_name[k], watch_checked[k],
                                        lag_need_before[k], lag_need_after[k])};
                total += watch_checked[k];
            end
        end
        if (total > 0) begin
            note($sformatf("%0d counter reads in traffic:%s", total, text));
        end
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    longint unsigned drain_length = 1024;

    // Everything the engine held is gone, and returns of old tags come back
    // during the drain
    function automatic void core_reset_begin();
        in_core_reset = 1'b1;
        reset_stamp   = cycle;
        release_stamp = FOREVER;
        drain_end     = FOREVER;
        tx_allowed_from = FOREVER;

        foreach (in_flight[key]) begin
            Descriptor d;
            d = in_flight[key];
            key_busy.delete(d.key);
            descriptors.delete(d.number);
        end
        in_flight.delete();
        needed.delete();
        owner.delete();
        if (stream_partial) begin
            while (stream_queue.size() > 0 && stream_queue[0].number == stream_partial_number) begin
                void'(stream_queue.pop_front());
            end
            descriptors.delete(stream_partial_number);
            stream_partial = 1'b0;
        end
        out_current = null;
        out_orphan  = 1'b0;

        foreach (pending[i]) begin
            pending[i].stale = 1'b1;
            pending[i].held  = 1'b0;
            pending[i].probe = 1'b0;
        end
        injections.delete();
        for (int i = 0; i < 512; i++) begin
            slot_state[i].valid = 1'b0;
        end
        for (int l = 0; l < 8; l++) begin
            hold_count[l] = 0;
            kept_valid[l] = 1'b0;
        end
        clear_tallies();
        expected_irq = 4'h0;
    endfunction

    task automatic core_reset_assert();
        @(posedge core_clk);
        #(0.2 * period_ns);
        core_rst_n = 1'b0;
        core_reset_begin();
    endtask

    task automatic core_reset_release();
        @(posedge core_clk);
        #(0.3 * period_ns);
        drain_length    = lite_rst_n ? drain_setting : 1024;
        core_rst_n      = 1'b1;
        release_stamp   = cycle;
        drain_end       = release_stamp + drain_length;
        tx_allowed_from = drain_end;
        in_core_reset   = 1'b0;
        last_progress   = cycle + drain_length;
    endtask

    // DRAIN bit while the drain runs, then DRAIN_DONE
    task automatic do_watch_drain();
        logic [31:0] status;
        int          polls;
        polls = 0;
        forever begin
            reg_read(REG_STATUS, status);
            polls++;
            if (read_done_cycle + 4 < drain_end && read_accept_cycle > release_stamp + 8 && status[STATUS_DRAIN] !== 1'b1) begin
                error($sformatf("STATUS.DRAIN is %b during the drain (stamp %0d, drain ends %0d)",
                                status[STATUS_DRAIN], read_done_cycle, drain_end));
            end
            if (read_accept_cycle > drain_end + 12) begin
                if (status[STATUS_DRAIN] !== 1'b0) begin
                    error($sformatf("STATUS.DRAIN still %b %0d cycles after the drain", status[STATUS_DRAIN],
                                    read_accept_cycle - drain_end));
                end
                break;
            end
            if (polls > 2000) begin
                error("drain never ended");
                break;
            end
            if (read_done_cycle + 200 < drain_end) begin
                wait_cycles(100);
            end
        end
        expected_irq |= IRQ_DRAIN_DONE;
    endtask

    task automatic do_startup(int unsigned drain);
        logic [31:0] value;
        core_rst_n   = 1'b0;
        lite_rst_n   = 1'b0;
        sb_rst_n     = 1'b0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        scan_lane_in = '0;
        scan_top_in  = '0;
        rx_log_enable = 1'b1;
        in_core_reset = 1'b1;
        core_reset_begin();
        wait_cycles(6);
        checks_on    = 1'b1;
        pins_checked = 1'b1;
        #(0.37 * period_ns);
        sb_rst_n = 1'b1;
        wait_cycles(3);
        #(0.21 * period_ns);
        lite_rst_n = 1'b1;
        repeat (4) lite_edge();

        expect_reg(REG_ID, ID_VALUE, '1, "ID");
        reg_read(REG_SLOTS, value);
        slots = value;
        if (slots < 1 || slots > 64) begin
            error($sformatf("SLOTS reads %0d", slots));
            slots = 64;
        end
        expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS.CORE_RESET while the core is in reset");
        expect_reg(REG_DESC_ACCEPTED, 0, '1, "DESC_ACCEPTED while the core is in reset");
        if (drain != 1024) begin
            reg_write(REG_DRAIN_CYCLES, drain);
        end
        drain_setting = drain;
        reg_write(REG_IRQ_ENABLE, 32'hF);
        irq_enable = 4'hF;

        core_reset_release();
        do_watch_drain();
        do_check_irq("after the first drain");
        reg_write(REG_IRQ_STATUS, 32'(IRQ_DRAIN_DONE));
        expected_irq = expected_irq & ~IRQ_DRAIN_DONE;
        do_check_irq("after DRAIN_DONE was cleared");
    endtask

    task automatic do_check_irq(input string what);
        logic [31:0] status;
        reg_read(REG_IRQ_STATUS, status);
        if (status[3:0] !== expected_irq) begin
            error($sformatf("IRQ_STATUS %h %s, expected %h", status[3:0], what, expected_irq));
        end
        lite_sample();
        if (irq !== |(expected_irq & irq_enable)) begin
            error($sformatf("irq is %b %s, status %h enable %h", irq, what, expected_irq, irq_enable));
        end
    endtask

    // ========================================================================
    // Run-level checks
    // ========================================================================

    task automatic do_wait_idle(input int unsigned limit);
        longint unsigned start;
        start = cycle;
        while (busy() || pending.size() > 0 || rx_queue.size() > 0 || flit_infos.size() > 0
               || injections.size() > 0 || out_current != null) begin
            wait_cycles(1);
            if (cycle > start + limit) begin
                error($sformatf("not idle after %0d cycles: %0d descriptors in flight, %0d beats queued, %0d requests at the chiplet",
                                limit, in_flight.size(), stream_queue.size(), pending.size()));
                dump_state();
                finish_run();
            end
        end
        wait_cycles(40);
        follow_receive();
    endtask

    task automatic expect_count(input logic [11:0] address, input int unsigned value, input string name);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== value) begin
            error($sformatf("%s reads %0d, expected %0d", name, data, value));
        end
    endtask

    task automatic do_check_counters(input string when);
        logic [31:0] data;
        expect_count(REG_DESC_ACCEPTED,   tally_accepted,               {"DESC_ACCEPTED ", when});
        expect_count(REG_DESC_REJECTED,   tally_rejected,               {"DESC_REJECTED ", when});
        expect_count(REG_FRAMING_ERRORS,  tally_framing,                {"FRAMING_ERRORS ", when});
        expect_count(REG_SECTOR_REQUESTS, tally_requests,               {"SECTOR_REQUESTS ", when});
        expect_count(REG_SECTOR_RETURNS,  tally_real - tally_retries,   {"SECTOR_RETURNS ", when});
        expect_count(REG_RETURNS_DROPPED, tally_dropped,                {"RETURNS_DROPPED ", when});
        expect_count(REG_RETRIES,         tally_retries,                {"RETRIES ", when});
        expect_count(REG_VECTORS_OUT,     tally_vectors,                {"VECTORS_OUT ", when});
        if (tally_retried != tally_retries) begin
            error($sformatf("%0d sectors were requested again with their own tag, the lane model expects %0d retries %s",
                            tally_retried, tally_retries, when));
        end
        reg_read(REG_SECTOR_REREADS, data);
        if (data > tally_requests) begin
            error($sformatf("SECTOR_REREADS %0d is over SECTOR_REQUESTS %0d %s", data, tally_requests, when));
        end
    endtask

    task automatic do_final_checks();
        logic [31:0] status;
        feed_on = 1'b0;
        do_wait_idle(20000);
        do_check_counters("at the end");
        do_check_irq("at the end");
        reg_read(REG_STATUS, status);
        if (status[STATUS_DRAIN] !== 1'b0 || status[STATUS_CORE_RESET] !== 1'b0 || status[STATUS_SB_RESET] !== 1'b0
            || status[15:8] !== 8'h0 || status[STATUS_BRIDGE_BUSY] !== 1'b0) begin
            error($sformatf("STATUS %h when idle", status));
        end
        for (int i = 0; i < 512; i++) begin
            if (slot_state[i].valid && !slot_state[i].answered) begin
                error($sformatf("bench: tag %h never answered", slot_state[i].tag));
                break;
            end
        end
        note($sformatf("%0d vectors checked (%0d with their lane known), %0d requests, %0d returns, %0d dropped, %0d retries",
                       vectors_checked, lane_vectors, tally_requests, tally_real - tally_retries, tally_dropped,
                       tally_retries));
        watch_note();
    endtask

    // Lane slots with at least one event, lane by lane
    function automatic int unsigned slot_coverage(string what, ref int unsigned counts[512]);
        int unsigned total;
        int unsigned lane_total;
        string       text;
        total = 0;
        text  = "";
        for (int l = 0; l < 8; l++) begin
            lane_total = 0;
            for (int s = 0; s < int'(slots); s++) begin
                if (counts[{3'(l), 6'(s)}] > 0) begin
                    lane_total++;
                end
            end
            total += lane_total;
            text = {text, $sformatf(" %0d", lane_total)};
        end
        note($sformatf("%s on %0d of %0d lane slots (lanes 0 to 7:%s)", what, total, 8 * slots, text));
        return total;
    endfunction

    function automatic void clear_slot_counts();
        for (int i = 0; i < 512; i++) begin
            slot_allocs[i]  = 0;
            slot_retries[i] = 0;
            slot_meets[i]   = 0;
        end
        returned_at.delete();
    endfunction

    // ========================================================================
    // Probes of the issue and return stages
    // ========================================================================

    // A probe is a 4-byte descriptor of 32 pairs. Pair 0 opens sector X at
    // bank 0, pairs 1 to 28 are one new sector each, and pairs 29 to 31 join
    // X at banks 1 to 3 in three consecutive cycles. X comes back after a
    // swept latency; when its slot retires as a late pair is compared, that
    // pair opens a new read, and the gap from X at the receive pins to the new
    // request at the transmit pins is the engine's own share of a slot
    // lifetime.
    task automatic do_probes(input int number, input int first_latency, input int step, input bit strict,
                              output int overhead, output int outcomes_one, output int outcomes_two);
        Descriptor   d;
        logic [39:0] base;
        logic [34:0] x_sector;
        int          best;
        outcomes_one = 0;
        outcomes_two = 0;
        probe_of_x.delete();
        probe_x_requests.delete();
        probe_first_tx.delete();
        probe_first_rx.delete();
        probe_second_tx.delete();
        count_sectors = 1'b1;
        requests_of_sector.delete();

        for (int p = 0; p < number; p++) begin
            base     = {4'h5, 8'(p), 28'h0} + 40'(($urandom_range(255)) << 12);
            x_sector = base[39:5];
            probe_of_x[x_sector]       = p;
            probe_x_requests[p]        = 0;
            probe_first_tx[p]          = -1;
            probe_first_rx[p]          = -1;
            probe_second_tx[p]         = -1;
            special_latency[x_sector]  = first_latency + step * p;
            d = new_descriptor(base, 3'd0, 16'd64);
            d.indices[0] = 0;
            d.indices[1] = 1;
            for (int j = 1; j <= 28; j++) begin
                d.indices[2 * j]     = 32 * j;
                d.indices[2 * j + 1] = 32 * j + 1;
            end
            for (int j = 29; j <= 31; j++) begin
                d.indices[2 * j]     = 2 * (j - 28);
                d.indices[2 * j + 1] = 2 * (j - 28) + 1;
            end
            push_descriptor(d);
        end
        do_wait_idle(20000);

        best = -1;
        for (int p = 0; p < number; p++) begin
            x_sector = 0;
            foreach (probe_of_x[s]) begin
                if (probe_of_x[s] == p) begin
                    x_sector = s;
                end
            end
            for (int j = 1; j <= 28; j++) begin
                logic [34:0] filler;
                filler = x_sector + 35'(4 * j);
                if (!requests_of_sector.exists(filler) || requests_of_sector[filler] != 1) begin
                    error($sformatf("probe %0d: filler sector %h requested %0d times, expected once", p, filler,
                                    requests_of_sector.exists(filler) ? requests_of_sector[filler] : 0));
                end
            end
            if (probe_x_requests[p] == 1) begin
                outcomes_one++;
            end else if (probe_x_requests[p] == 2) begin
                outcomes_two++;
                if (first_latency + step * p > probe_boundary) begin
                    probe_boundary = first_latency + step * p;
                end
                if (probe_first_rx[p] >= 0 && (best < 0 || probe_second_tx[p] - probe_first_rx[p] < best)) begin
                    best = probe_second_tx[p] - probe_first_rx[p];
                end
            end else begin
                error($sformatf("probe %0d: sector X requested %0d times; one slot retiring as later pairs join allows one or two",
                                p, probe_x_requests[p]));
            end
            if (strict) begin
                note($sformatf("probe %0d: X latency %0d, X back at %0d, %0d requests of X%s", p,
                               first_latency + step * p, probe_first_rx[p] - probe_first_tx[p], probe_x_requests[p],
                               probe_x_requests[p] == 2
                                   ? $sformatf(", second %0d cycles after X came back", probe_second_tx[p] - probe_first_rx[p])
                                   : ""));
            end
        end
        overhead = best;
        probe_of_x.delete();
        count_sectors = 1'b0;
    endtask

    // Probes in the top slots. Every lane first holds a cold vector whose
    // pairs keep slots 0 to pinned - 1 open, each with one bank taken. A
    // probe's fillers join those slots instead of opening new ones, so X
    // takes slot pinned and its late pairs meet X's retire there. One probe
    // of each batch goes to each lane, and each batch's fillers use banks of
    // the cold slots that no earlier batch used.
    task automatic pinned_probes(input int pinned, input int batches, input int center, output int met_lanes);
        Descriptor   d;
        logic [39:0] cold_base;
        logic [39:0] base;
        logic [39:0] address;
        logic [34:0] x_sector;
        int          number;
        int          cold_of_bank[4][$];
        int          k;
        int          gap;
        int          best;
        bit          met[2][8];
        int          boundary;
        cold_base = 40'h5D_0000_0000;
        probe_of_x.delete();
        probe_x_requests.delete();
        probe_first_tx.delete();
        probe_first_rx.delete();
        probe_second_tx.delete();
        probe_first_tag.delete();
        count_sectors = 1'b1;
        requests_of_sector.delete();
        for (int bank = 0; bank < 4; bank++) begin
            for (int c = 0; c < pinned; c++) begin
                if (c % 4 != bank) begin
                    cold_of_bank[bank].push_back(c);
                end
            end
        end

        // A lane keeps the free slot it chose in earlier traffic until its
        // next allocation, and only then moves on to the lowest free slot.
        // One pair a lane uses up that choice, so the cold slots start at 0.
        for (int n = 0; n < 8; n++) begin
            d = new_descriptor(40'h5E_0000_0000 + 40'(n << 12), 3'd0, 16'd2);
            d.indices[0] = 0;
            d.indices[1] = 1;
            push_descriptor(d);
        end
        wait_idle(20000);

        hold_all = 1'b1;
        for (int n = 0; n < 8; n++) begin
            d = new_descriptor(cold_base, 3'd0, 16'(2 * pinned));
            for (int c = 0; c < pinned; c++) begin
                d.indices[2 * c]     = 8 * c + 2 * (c % 4);
                d.indices[2 * c + 1] = 8 * c + 2 * (c % 4) + 1;
            end
            push_descriptor(d);
        end
        while (pending.size() < 8 * pinned) begin
            wait_cycles(1);
        end
        hold_all = 1'b0;

        number   = 0;
        boundary = -1;
        for (int b = 0; b <= batches; b++) begin
            // the first batch finds the latency of X whose retire meets the
            // last late pair, two cycles apart
            if (b == 1) begin
                for (int p = 0; p < 8; p++) begin
                    if (probe_x_requests[p] == 2 && center - 24 + 2 * p > boundary) begin
                        boundary = center - 24 + 2 * p;
                    end
                end
                if (boundary < 0) begin
                    error($sformatf("top-slot probes: no latency of X from %0d to %0d met a late pair", center - 24, center - 10));
                    boundary = center;
                end
            end
            for (int n = 0; n < 8; n++) begin
                base     = 40'h5C_0000_0000 + 40'(number << 12);
                x_sector = base[39:5];
                probe_of_x[x_sector]      = number;
                probe_x_requests[number]  = 0;
                probe_first_tx[number]    = -1;
                probe_first_rx[number]    = -1;
                probe_second_tx[number]   = -1;
                special_latency[x_sector] = (b == 0) ? center - 24 + 2 * n : (b == 3) ? boundary + 4 : boundary - ((b + n) % 3);
                d = new_descriptor(base, 3'd0, 16'd48);
                d.indices[0] = 0;
                d.indices[1] = 1;
                for (int j = 1; j <= 20; j++) begin
                    k       = cold_of_bank[j % 4][(5 * b + (j - 1) / 4) % cold_of_bank[j % 4].size()];
                    address = cold_base + 40'(32 * k + 8 * (j % 4));
                    d.indices[2 * j]     = 32'((address - base) >> 2);
                    d.indices[2 * j + 1] = 32'((address - base) >> 2) + 1;
                end
                for (int j = 21; j <= 23; j++) begin
                    d.indices[2 * j]     = 2 * (j - 20);
                    d.indices[2 * j + 1] = 2 * (j - 20) + 1;
                end
                push_descriptor(d);
                number++;
            end
            while (!stream_idle()) begin
                wait_cycles(1);
            end
            wait_cycles(center + 120);
        end
        release_held();
        wait_idle(20000);

        // X read twice at the smallest gap: a late pair met X's retire
        best = -1;
        for (int p = 0; p < number; p++) begin
            if (probe_x_requests[p] == 2 && probe_first_rx[p] >= 0) begin
                gap = probe_second_tx[p] - probe_first_rx[p];
                if (best < 0 || gap < best) begin
                    best = gap;
                end
            end
        end
        for (int p = 0; p < number; p++) begin
            if (probe_x_requests[p] < 1 || probe_x_requests[p] > 2) begin
                error($sformatf("top-slot probe %0d: sector X requested %0d times", p, probe_x_requests[p]));
            end else if (probe_x_requests[p] == 2 && probe_second_tx[p] - probe_first_rx[p] == best
                         && probe_first_tag[p][5:0] >= 6'(pinned)) begin
                met[probe_first_tag[p][5:0] - 6'(pinned)][probe_first_tag[p][9:7]] = 1'b1;
            end
        end
        met_lanes = 0;
        for (int l = 0; l < $size(met, 2); l++) begin
            met_lanes += (met[0][l] && met[1][l]);
        end
        note($sformatf("top-slot probes: a late pair met X's retire in slot %0d in %0d lanes and in slot %0d in %0d lanes",
                       pinned, met[0].sum() with (int'(item)), pinned + 1, met[1].sum() with (int'(item))));
        probe_of_x.delete();
        count_sectors = 1'b0;
    endtask

    // ========================================================================
    // Shared sequences, served by one process so each is built once
    // ========================================================================

    localparam int SERVICE_STARTUP   = 1;
    localparam int SERVICE_IRQ       = 2;
    localparam int SERVICE_IDLE      = 3;
    localparam int SERVICE_COUNTERS  = 4;
    localparam int SERVICE_FINAL     = 5;
    localparam int SERVICE_DRAIN     = 6;
    localparam int SERVICE_PROBES    = 7;

    int          service_kind     = 0;
    int          service_numbers[4];
    bit          service_flag     = 1'b0;
    string       service_text     = "";
    int          service_results[3];
    int unsigned service_posted   = 0;
    int unsigned service_served   = 0;

    task automatic call_service(input int kind);
        service_kind = kind;
        service_posted++;
        while (service_served < service_posted) begin
            @(negedge core_clk);
        end
    endtask

    always begin
        int overhead;
        int outcomes_one;
        int outcomes_two;
        @(negedge core_clk);
        if (service_served < service_posted) begin
            case (service_kind)
                SERVICE_STARTUP:  do_startup(service_numbers[0]);
                SERVICE_IRQ:      do_check_irq(service_text);
                SERVICE_IDLE:     do_wait_idle(service_numbers[0]);
                SERVICE_COUNTERS: do_check_counters(service_text);
                SERVICE_FINAL:    do_final_checks();
                SERVICE_DRAIN:    do_watch_drain();
                SERVICE_PROBES: begin
                    do_probes(service_numbers[0], service_numbers[1], service_numbers[2], service_flag,
                              overhead, outcomes_one, outcomes_two);
                    service_results[0] = overhead;
                    service_results[1] = outcomes_one;
                    service_results[2] = outcomes_two;
                end
                default: error("bench: unknown service");
            endcase
            service_served++;
        end
    end

    task automatic startup(input int unsigned drain);
        service_numbers[0] = drain;
        call_service(SERVICE_STARTUP);
    endtask

    task automatic check_irq(input string what);
        service_text = what;
        call_service(SERVICE_IRQ);
    endtask

    task automatic wait_idle(input int unsigned limit);
        service_numbers[0] = limit;
        call_service(SERVICE_IDLE);
    endtask

    task automatic check_counters(input string when);
        service_text = when;
        call_service(SERVICE_COUNTERS);
    endtask

    task automatic final_checks();
        call_service(SERVICE_FINAL);
    endtask

    task automatic watch_drain();
        call_service(SERVICE_DRAIN);
    endtask

    task automatic run_probes(input int number, input int first_latency, input int step, input bit strict,
                              output int overhead, output int outcomes_one, output int outcomes_two);
        service_numbers[0] = number;
        service_numbers[1] = first_latency;
        service_numbers[2] = step;
        service_flag       = strict;
        call_service(SERVICE_PROBES);
        overhead     = service_results[0];
        outcomes_one = service_results[1];
        outcomes_two = service_results[2];
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic measure_window(input int unsigned length);
        window_beats     = 0;
        window_bytes     = 0;
        window_sectors   = 0;
        window_latency   = 0;
        window_latency_n = 0;
        window_first_end = 0;
        window_last_end  = 0;
        window_ended     = 0;
        wait_cycles(1);
        window_start = cycle + 4 - (cycle % 4);
        window_end   = window_start + length;
        while (cycle < window_end + 16) begin
            wait_cycles(1);
        end
        follow_receive();
        window_start = FOREVER;
        window_end   = FOREVER;
    endtask

    // Settle on RATE_SETTLE cycles of full flits, then count the sectors of
    // the flits that start in the next RATE_WINDOW cycles
    task automatic measure_full_rate(input string feed, output longint unsigned sectors,
                                     output longint unsigned retries, output longint unsigned latency);
        longint unsigned search_end;
        window_sectors   = 0;
        window_latency   = 0;
        window_latency_n = 0;
        window_retries   = 0;
        rate_misses      = 0;
        rate_places      = "";
        rate_in_run      = 1'b0;
        rate_state       = RATE_SETTLING;
        sectors          = 0;
        retries          = 0;
        latency          = 0;

        search_end = cycle + RATE_SEARCH;
        while (rate_state == RATE_SETTLING && cycle < search_end) begin
            wait_cycles(1);
        end
        if (rate_state == RATE_SETTLING) begin
            rate_state = RATE_IDLE;
            error($sformatf("%s: the link did not carry full flits for %0d cycles in a row within %0d cycles",
                            feed, RATE_SETTLE, RATE_SEARCH));
            return;
        end

        while (cycle < window_end + 16) begin
            wait_cycles(1);
        end
        follow_receive();
        if (rate_next < window_end) begin
            rate_missed($sformatf("no flit from %0d to %0d", rate_next, window_end - 1));
        end
        sectors = window_sectors;
        retries = window_retries;
        latency = window_latency_n ? window_latency / window_latency_n : 0;
        note($sformatf("%s: window from cycle %0d to %0d, %0d sectors, %0d retries", feed, window_start,
                       window_end - 1, sectors, retries));
        if (sectors != RATE_FULL) begin
            error($sformatf("%s: %0d sectors in the flits starting in cycles %0d to %0d, expected %0d (7 every 4 cycles); flits not full (%0d): %s",
                            feed, sectors, window_start, window_end - 1, RATE_FULL, rate_misses, rate_places));
        end
        rate_state   = RATE_IDLE;
        window_start = FOREVER;
        window_end   = FOREVER;
    endtask

    // The engine's timing does not depend on the gathered addresses, so a
    // feed that is back to back from its start gives every seed the same
    // flits. Random gaps on the stream for a few hundred cycles make the
    // seed choose the lanes' phases.
    task automatic stagger_feed();
        stream_gap_percent = 30;
        wait_cycles(256 + $urandom_range(511));
        stream_gap_percent = 0;
    endtask

    function automatic bit short_vectors_left();
        foreach (in_flight[key]) begin
            if (in_flight[key].count != 16'd128) begin
                return 1'b1;
            end
        end
        foreach (stream_queue[i]) begin
            if (descriptors.exists(stream_queue[i].number) && descriptors[stream_queue[i].number].count != 16'd128) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Sustained random gather, slot lifetime of 290 x SLOTS / 64 cycles
    // ------------------------------------------------------------------------

    task automatic run_workload();
        int              overhead;
        int              outcomes_one;
        int              outcomes_two;
        int unsigned     lifetime;
        int unsigned     latency;
        longint unsigned short_sectors;
        longint unsigned long_sectors;
        longint unsigned short_retries;
        longint unsigned long_retries;
        longint unsigned short_latency;
        longint unsigned long_latency;
        longint unsigned short_rate;
        longint unsigned long_rate;
        longint unsigned switch_end;
        string           fields;
        string           latency_text;
        bit              latency_given;
        bit              latency_valid;

        // placement of the answers in a flit, for the feeds
        fields = "order";
        void'($value$plusargs("flit_fields=%s", fields));
        if (fields != "order" && fields != "random") begin
            error($sformatf("+flit_fields=%s names no placement (order or random)", fields));
            return;
        end

        // chiplet latency of the rate windows, if given
        latency_given = $value$plusargs("chiplet_latency=%s", latency_text);
        if (latency_given) begin
            latency_valid = latency_text.len() >= 1 && latency_text.len() <= 4;
            for (int i = 0; i < latency_text.len(); i++) begin
                latency_valid &= latency_text[i] >= "0" && latency_text[i] <= "9";
            end
            if (!latency_valid || latency_text.atoi() < 1) begin
                error($sformatf("+chiplet_latency=%s is not a latency of 1 to 9999 cycles", latency_text));
                return;
            end
        end

        startup(32);
        latency_min = 12;
        latency_max = 12;
        run_probes(16, 4, 2, 1'b0, overhead, outcomes_one, outcomes_two);
        if (overhead < 0) begin
            error("no probe met a retiring slot, so the engine's own share of the slot lifetime is unknown");
            overhead = 10;
        end
        lifetime = (290 * slots + 32) / 64;

        // A sector waits for the next flit and then for its beat, three cycles
        // on average, so that much of the lifetime is framing at the pins
        latency     = lifetime - overhead - 3;
        if (latency_given) begin
            note($sformatf("chiplet latency %0d from +chiplet_latency in place of the derived %0d",
                           latency_text.atoi(), latency));
            latency = latency_text.atoi();
        end
        latency_min = latency;
        latency_max = latency;
        note($sformatf("slot lifetime %0d cycles: issue and return stages %0d, chiplet latency %0d at the pins",
                       lifetime, overhead, latency));

        // The probes above measure with answers in field order. From here
        // the oldest due answers may go to random fields.
        random_fields = (fields == "random");
        note($sformatf("answers in flit fields: %s", fields));

        // 8-index descriptors
        feed_kind = FEED_SHORT16;
        feed_on   = 1'b1;
        stagger_feed();
        measure_full_rate("8-index descriptors", short_sectors, short_retries, short_latency);

        // 2 KB descriptors, once no short vector is left
        feed_kind = FEED_LONG16;
        stagger_feed();
        switch_end = cycle + RATE_SEARCH;
        while (short_vectors_left() && cycle < switch_end) begin
            wait_cycles(1);
        end
        if (short_vectors_left()) begin
            error($sformatf("8-index vectors still in flight %0d cycles after the feed turned to 2 KB descriptors",
                            RATE_SEARCH));
        end else begin
            measure_full_rate("2 KB descriptors", long_sectors, long_retries, long_latency);
        end

        final_checks();
        note($sformatf("sectors retried twice in a row: %0d, longest run of retries of one tag: %0d",
                       retried_twice, retry_run_most));
        short_rate = short_sectors * 1000 / RATE_WINDOW;
        long_rate  = long_sectors * 1000 / RATE_WINDOW;
        note($sformatf("8-index descriptors: %0d sectors per kcycle, mean pin-to-pin latency %0d, slot lifetime %0d",
                       short_rate, short_latency, short_latency + overhead));
        note($sformatf("2 KB descriptors: %0d sectors per kcycle, mean pin-to-pin latency %0d, slot lifetime %0d",
                       long_rate, long_latency, long_latency + overhead));
        $display("FIGURE sectors_per_kcycle_short %0d", short_rate);
        $display("FIGURE sectors_per_kcycle_long %0d", long_rate);
        $display("FIGURE sectors_per_kcycle %0d", (short_rate < long_rate) ? short_rate : long_rate);
        $display("FIGURE slot_overhead_cycles %0d", overhead);
        $display("FIGURE pin_latency_cycles %0d", latency);
        $display("FIGURE slot_lifetime_cycles %0d", (short_latency > long_latency ? short_latency : long_latency) + overhead);
        $display("FIGURE window_sectors_short %0d", short_sectors);
        $display("FIGURE window_sectors_long %0d", long_sectors);
        $display("FIGURE window_retries_short %0d", short_retries);
        $display("FIGURE window_retries_long %0d", long_retries);
    endtask

    // ------------------------------------------------------------------------
    // Dense runs
    // ------------------------------------------------------------------------

    task automatic run_dense32();
        longint unsigned rate;
        startup(32);
        latency_min = 100;
        latency_max = 100;
        dense_cursor = 40'h31_0000_0000;
        feed_kind = FEED_DENSE32;
        feed_on   = 1'b1;
        while (first_out_cycle == 0) begin
            wait_cycles(10);
        end
        wait_cycles(400);
        measure_window(1000);
        rate = window_beats;

        feed_on = 1'b0;
        wait_idle(20000);
        back_to_back_sequences();
        final_checks();
        $display("FIGURE beats_per_kcycle %0d", rate);
    endtask

    task automatic run_dense4();
        longint unsigned rate4;
        longint unsigned rate8;
        startup(32);
        latency_min = 60;
        latency_max = 60;
        dense_cursor = 40'h42_0000_0000;
        feed_kind = FEED_DENSE4;
        feed_on   = 1'b1;
        while (first_out_cycle == 0) begin
            wait_cycles(10);
        end
        // bytes of whole vectors between the first and last completion in the window
        wait_cycles(300);
        measure_window(1500);
        rate4 = (window_last_end > window_first_end) ? window_ended * 1000 / (window_last_end - window_first_end) : 0;
        feed_kind = FEED_DENSE8;
        wait_cycles(500);
        measure_window(1500);
        rate8 = (window_last_end > window_first_end) ? window_ended * 1000 / (window_last_end - window_first_end) : 0;
        final_checks();
        $display("FIGURE dense4_bytes_per_kcycle %0d", rate4);
        $display("FIGURE dense8_bytes_per_kcycle %0d", rate8);
    endtask

    // ------------------------------------------------------------------------
    // Directed coalescing cases from the reference model
    // ------------------------------------------------------------------------

    logic [63:0] case_words[0:8191];

    typedef struct {
        int unsigned number;
        logic [39:0] base;
        logic [2:0]  size_code;
        int unsigned count;
        int unsigned first_index;
        int unsigned requests;
        int unsigned rereads;
    } case_t;

    task automatic run_coalesce();
        case_t       cases[$];
        case_t       entry;
        case_t       group[$];
        int unsigned position;
        int unsigned group_requests;
        int          region_case[int unsigned];
        Descriptor   d;
        logic [31:0] before_requests;
        logic [31:0] before_rereads;
        logic [31:0] after_requests;
        logic [31:0] after_rereads;
        logic [31:0] before_retries;
        logic [31:0] after_retries;
        int unsigned expected_requests;
        int unsigned expected_rereads;
        int unsigned observed[int];
        longint unsigned quiet_since;
        int unsigned seen_requests;
        logic [39:0] address;

        for (int i = 0; i < 8192; i++) begin
            case_words[i] = 64'hFFFF_0000_0000_0000;
        end
        $readmemh("tests/cases/coalesce.mem", case_words);
        position = 0;
        while (case_words[position][63:48] == 16'hCA5E) begin
            entry.number      = case_words[position][15:0];
            entry.base        = case_words[position + 1][39:0];
            entry.size_code   = case_words[position + 2][18:16];
            entry.count       = case_words[position + 2][15:0];
            entry.first_index = position + 3;
            entry.requests    = case_words[position + 3 + entry.count][31:0];
            entry.rereads     = case_words[position + 4 + entry.count][31:0];
            cases.push_back(entry);
            position += 5 + entry.count;
        end
        if (case_words[position][63:48] != 16'hE0F0 || cases.size() == 0) begin
            error($sformatf("tests/cases/coalesce.mem: %0d cases read, then word %0d is %h", cases.size(), position,
                            case_words[position]));
            finish_run();
        end

        startup(32);
        latency_min   = 20;
        latency_max   = 40;
        count_sectors = 1'b1;

        position = 0;
        while (position < cases.size()) begin
            group.delete();
            group_requests = 0;
            while (position < cases.size() && group_requests + cases[position].requests <= 56) begin
                group.push_back(cases[position]);
                group_requests += cases[position].requests;
                position++;
            end

            reg_read(REG_SECTOR_REQUESTS, before_requests);
            reg_read(REG_SECTOR_REREADS, before_rereads);
            reg_read(REG_RETRIES, before_retries);
            requests_of_sector.delete();
            region_case.delete();
            hold_all = 1'b1;
            expected_requests = 0;
            expected_rereads  = 0;
            foreach (group[g]) begin
                d = new_descriptor(group[g].base, group[g].size_code, 16'(group[g].count));
                for (int k = 0; k < int'(group[g].count); k++) begin
                    d.indices[k] = case_words[group[g].first_index + k][31:0];
                    address = group[g].base + 40'(d.indices[k]) * 40'(4 << group[g].size_code);
                    region_case[address[39:24]] = g;
                end
                expected_requests += group[g].requests;
                expected_rereads  += group[g].rereads;
                push_descriptor(d);
            end

            // every element is in its table once the stream is taken and
            // the transmit pins have been quiet for a while
            while (!stream_idle()) begin
                wait_cycles(1);
            end
            seen_requests = tally_requests;
            quiet_since   = cycle;
            while (cycle < quiet_since + 150) begin
                wait_cycles(1);
                if (tally_requests != seen_requests) begin
                    seen_requests = tally_requests;
                    quiet_since   = cycle;
                end
            end
            observed.delete();
            foreach (group[g]) begin
                observed[g] = 0;
            end
            foreach (requests_of_sector[sector]) begin
                address = {sector, 5'd0};
                if (region_case.exists(address[39:24])) begin
                    observed[region_case[address[39:24]]] += requests_of_sector[sector];
                end else begin
                    error($sformatf("request for sector %h outside every case", address));
                end
            end
            foreach (group[g]) begin
                if (observed[g] != group[g].requests) begin
                    error($sformatf("coalescing case %0d (size code %0d, count %0d): %0d sector requests, the model expects %0d",
                                    group[g].number, group[g].size_code, group[g].count, observed[g], group[g].requests));
                end
            end
            hold_all = 1'b0;
            release_held();
            wait_idle(20000);

            reg_read(REG_SECTOR_REQUESTS, after_requests);
            reg_read(REG_SECTOR_REREADS, after_rereads);
            reg_read(REG_RETRIES, after_retries);
            if (after_requests - before_requests - (after_retries - before_retries) != expected_requests) begin
                error($sformatf("cases %0d to %0d: SECTOR_REQUESTS grew by %0d with %0d retries, expected %0d reads",
                                group[0].number, group[group.size() - 1].number, after_requests - before_requests,
                                after_retries - before_retries, expected_requests));
            end
            if (after_rereads - before_rereads != expected_rereads) begin
                error($sformatf("cases %0d to %0d: SECTOR_REREADS grew by %0d, expected %0d", group[0].number,
                                group[group.size() - 1].number, after_rereads - before_rereads, expected_rereads));
            end
        end
        count_sectors = 1'b0;
        note($sformatf("%0d coalescing cases checked", cases.size()));
        ordering_sequences();
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Back-to-back requests to one sector while its slot retires
    // ------------------------------------------------------------------------

    task automatic run_retire();
        int overhead;
        int first_overhead;
        int first_boundary;
        int top_lanes;
        int outcomes_one;
        int outcomes_two;
        int total_one;
        int total_two;
        int meets;
        startup(32);
        latency_min = 10;
        latency_max = 10;
        run_probes(24, 12, 1, 1'b1, overhead, outcomes_one, outcomes_two);
        total_one      = outcomes_one;
        total_two      = outcomes_two;
        first_overhead = overhead;
        first_boundary = probe_boundary;

        // again with X anywhere in its flit and other returns around it
        probe_priority  = 1'b0;
        partial_percent = 40;
        shuffle         = 1'b1;
        latency_min     = 4;
        latency_max     = 30;
        run_probes(24, 3, 2, 1'b1, overhead, outcomes_one, outcomes_two);
        total_one += outcomes_one;
        total_two += outcomes_two;
        if (total_one == 0 || total_two < 2) begin
            error($sformatf("the sweeps did not straddle the retire: %0d probes read X once, %0d twice", total_one, total_two));
        end

        // Hot sectors with full tables. Half the returns hold their slots
        // for 300 to 600 cycles, so the tables stay nearly full, and the rest
        // come back at once, so that requests meet retiring slots.
        wait_idle(20000);
        clear_slot_counts();
        meet_gap        = (overhead < first_overhead) ? overhead : first_overhead;
        meet_tracking   = 1'b1;
        probe_priority  = 1'b1;
        partial_percent = 0;
        latency_min     = 2;
        latency_max     = 12;
        slow_percent    = 50;
        slow_min        = 300;
        slow_max        = 600;
        feed_kind       = FEED_HOT;
        feed_on         = 1'b1;
        watch_counters('{C_REREADS, C_REQUESTS, C_RETURNS, C_ACCEPTED, C_VECTORS});
        wait_cycles(4000);
        feed_on = 1'b0;
        wait_idle(20000);
        watch_stop();
        slow_percent  = 0;
        meet_tracking = 1'b0;
        meets = slot_coverage($sformatf("requests within %0d cycles of their sector's return", meet_gap), slot_meets);
        void'(slot_coverage("requests", slot_allocs));

        // the top two slots of every lane, where the hot stress seldom reaches
        latency_min = 10;
        latency_max = 10;
        shuffle     = 1'b0;
        pinned_probes(46, 5, first_boundary, top_lanes);
        if (top_lanes < 8) begin
            error($sformatf("a late pair met X's retire in both slots 46 and 47 in %0d lanes only", top_lanes));
        end
        final_checks();
        $display("FIGURE slot_overhead_cycles %0d", overhead);
        $display("FIGURE retire_meet_lane_slots %0d", meets);
    endtask

    // ------------------------------------------------------------------------
    // Rejected descriptors and framing errors
    // ------------------------------------------------------------------------

    function automatic Descriptor simple_descriptor(logic [39:0] base, logic [2:0] size_code, logic [15:0] count);
        Descriptor d;
        d = new_descriptor(base, size_code, count);
        foreach (d.indices[k]) begin
            d.indices[k] = $urandom_range(4095);
        end
        return d;
    endfunction

    // ------------------------------------------------------------------------
    // Counter reads in the cycle of a carry between 8-bit pieces
    // ------------------------------------------------------------------------

    localparam int STIMULUS_REJECT  = 0;
    localparam int STIMULUS_FRAMING = 1;
    localparam int STIMULUS_SECTOR  = 2;
    localparam int STIMULUS_DROP    = 3;
    localparam int STIMULUS_RETURN  = 4;

    // one event of a kind, started at once
    function automatic void stimulus(int kind);
        Descriptor d;
        request_t  drop[$];
        int        positions[$];
        case (kind)
            STIMULUS_REJECT: begin
                d = new_descriptor(random_base(4), 3'(4 + $urandom_range(3)), 16'd1);
                d.reject_beats = 1;
                push_descriptor(d);
            end
            STIMULUS_FRAMING: begin
                d = simple_descriptor(random_base(8), 3'd1, 16'd1);
                d.tlast_beat = 0;
                d.framing    = 1'b1;
                push_descriptor(d);
            end
            STIMULUS_SECTOR: begin
                push_descriptor(simple_descriptor(random_base(8), 3'd1, 16'd1));
            end
            STIMULUS_DROP: begin
                // slot 63 is past SLOTS, so the return is dropped whatever the slot states
                drop.push_back('{cycle: 0, address: {$urandom, 8'h0} & 40'hFF_FFFF_FFE0, tag: {3'($urandom), 1'b0, 6'd63}});
                positions.push_back(0);
                compose_poisoned(drop, positions);
            end
            default: begin
                if (pending.size() != 1 || !pending[0].held) begin
                    error("bench: no held request for the return stimulus");
                end else begin
                    compose_directed('{0});
                end
            end
        endcase
    endfunction

    // Bring counter k to 255 modulo 256 with events that count one each
    task automatic advance_counter(int k, int kind);
        Descriptor d;
        request_t  drops[$];
        int        positions[$];
        int        missing;
        int        batch;
        while (tally_of(k) % 256 != 255) begin
            missing = 255 - int'(tally_of(k) % 256);
            if (k == C_REQUESTS || k == C_RETURNS) begin
                // one sector a 32-byte element, one request each
                while (missing > 0) begin
                    batch = (missing > 64) ? 64 : missing;
                    d = new_descriptor(random_base(32) & 40'hFF_FFF0_0000, 3'd3, 16'(batch));
                    foreach (d.indices[i]) begin
                        d.indices[i] = 3 * i;
                    end
                    push_descriptor(d);
                    missing -= batch;
                end
            end else if (kind == STIMULUS_DROP) begin
                while (missing > 0) begin
                    drops.delete();
                    positions.delete();
                    for (int p = 0; p < 7 && missing > 0; p++) begin
                        drops.push_back('{cycle: 0, address: {$urandom, 8'h0} & 40'hFF_FFFF_FFE0, tag: {3'(p), 1'b0, 6'd63}});
                        positions.push_back(p);
                        missing--;
                    end
                    compose_poisoned(drops, positions);
                    wait_cycles(4);
                end
            end else begin
                for (int n = 0; n < missing; n++) begin
                    stimulus(kind);
                end
            end
            wait_idle(20000);
        end
    endtask

    // A read posted 24 cycles into the attempt and the event started after
    // delay cycles: shown or not
    task automatic carry_attempt(int k, int kind, int delay, output bit shown, output logic [31:0] value);
        int unsigned count_before;
        logic [1:0]  response;
        bit          abandoned;
        Descriptor   d;
        if (kind == STIMULUS_RETURN) begin
            hold_all = 1'b1;
            push_descriptor(simple_descriptor(random_base(8), 3'd1, 16'd1));
            while (pending.size() == 0) begin
                wait_cycles(1);
            end
        end
        while (rx_queue.size() > 0 || !stream_idle() || out_current != null) begin
            wait_cycles(1);
        end
        wait_cycles(30);
        @(posedge lite_clk);
        count_before = tally_of(k);
        fork
            begin
                wait_cycles(delay);
                #(0.3 * period_ns);
                stimulus(kind);
            end
            begin
                wait_cycles(24);
                #(0.3 * period_ns);
                lite_read(COUNTER_ADDRESS[k], value, response, abandoned);
            end
        join
        hold_all = 1'b0;
        release_held();
        wait_idle(20000);
        shown = (value == count_before + 1);
        if (value != count_before && value != count_before + 1) begin
            error($sformatf("%s read %0d around one event, expected %0d or %0d (event %0d cycles after the attempt began)",
                            counter_name[k], value, count_before, count_before + 1, delay));
        end
    endtask

    // Find the latest start of the event that the read still shows: a read
    // with the event started then samples the counter in the first cycle of
    // the new value, which at a wrap of the low piece is the cycle in which
    // the carry is in flight. Then repeat it across the wrap.
    task automatic carry_probe(int k, int kind);
        int          low;
        int          high;
        int          middle;
        bit          shown;
        logic [31:0] value;
        low  = 0;
        high = 56;
        carry_attempt(k, kind, low, shown, value);
        if (!shown) begin
            error($sformatf("%s: a read 24 cycles after an event does not show it", counter_name[k]));
            return;
        end
        carry_attempt(k, kind, high, shown, value);
        if (shown) begin
            error($sformatf("%s: a read shows an event started 32 cycles after it", counter_name[k]));
            return;
        end
        while (high - low > 1) begin
            middle = (low + high) / 2;
            carry_attempt(k, kind, middle, shown, value);
            if (shown) begin
                low = middle;
            end else begin
                high = middle;
            end
        end

        advance_counter(k, kind);
        carry_attempt(k, kind, low, shown, value);
        if (shown) begin
            carry_hits++;
            note($sformatf("%s read %0d in the cycle of its carry (event started at %0d)", counter_name[k], value, low));
        end else begin
            error($sformatf("%s read %0d without the event started at %0d cycles, which the calibration showed, so its carry went untested",
                            counter_name[k], value, low));
        end
    endtask

    typedef struct {
        logic [39:0] base;
        logic [2:0]  size_code;
        logic [15:0] count;
        int unsigned beats;
    } rule_t;

    task automatic run_reject();
        Descriptor d;
        rule_t     rules[$];
        startup(32);
        latency_min = 10;
        latency_max = 60;
        shuffle     = 1'b1;

        rules.push_back('{40'h1000, 3'd4, 16'd8, 1});
        rules.push_back('{40'h1000, 3'd5, 16'd8, 2});
        rules.push_back('{40'h1000, 3'd6, 16'd1, 3});
        rules.push_back('{40'h1000, 3'd7, 16'd300, 2});
        rules.push_back('{40'h1004, 3'd1, 16'd8, 2});
        rules.push_back('{40'h1008, 3'd2, 16'd8, 2});
        rules.push_back('{40'h1010, 3'd3, 16'd4, 1});
        rules.push_back('{40'h1002, 3'd0, 16'd8, 2});
        rules.push_back('{40'h1001, 3'd0, 16'd1, 1});
        rules.push_back('{40'h1000, 3'd0, 16'd0, 1});
        rules.push_back('{40'h1000, 3'd1, 16'd0, 2});
        rules.push_back('{40'h1000, 3'd0, 16'd257, 4});
        rules.push_back('{40'h1000, 3'd1, 16'd65535, 3});
        rules.push_back('{40'h1000, 3'd2, 16'd129, 5});
        rules.push_back('{40'h1000, 3'd3, 16'd65, 2});
        rules.push_back('{40'h1000, 3'd3, 16'd256, 1});
        rules.push_back('{40'h1000, 3'd1, 16'd257, 2});

        // each rule alone, between accepted descriptors at the limits
        foreach (rules[r]) begin
            d = new_descriptor(rules[r].base, rules[r].size_code, rules[r].count);
            if (!d.rejected) begin
                error("bench: a rejection rule was accepted by the bench's own rule");
            end
            d.reject_beats = rules[r].beats;
            push_descriptor(d);
            case (r % 5)
                0: push_descriptor(simple_descriptor(random_base(8), 3'd1, 16'd256));
                1: push_descriptor(simple_descriptor(random_base(32), 3'd3, 16'd64));
                2: push_descriptor(simple_descriptor(random_base(16), 3'd2, 16'd128));
                3: push_descriptor(simple_descriptor(random_base(4), 3'd0, 16'd256));
                default: push_descriptor(simple_descriptor(random_base(4), 3'd0, 16'd1));
            endcase
        end
        wait_idle(20000);
        check_counters("after the rejection rules");
        check_irq("after the rejection rules");

        // framing: tlast early or missing
        push_descriptor(simple_descriptor(random_base(16), 3'd2, 16'd16));
        d = simple_descriptor(random_base(16), 3'd2, 16'd16);
        d.tlast_beat = 0;
        d.framing    = 1'b1;
        push_descriptor(d);
        d = simple_descriptor(random_base(4), 3'd0, 16'd20);
        d.tlast_beat = 1;
        d.framing    = 1'b1;
        push_descriptor(d);
        d = simple_descriptor(random_base(8), 3'd1, 16'd9);
        d.tlast_beat = -1;
        d.framing    = 1'b1;
        push_descriptor(d);
        push_descriptor(simple_descriptor(random_base(8), 3'd1, 16'd3));
        d = simple_descriptor(random_base(32), 3'd3, 16'd1);
        d.tlast_beat = -1;
        d.framing    = 1'b1;
        push_descriptor(d);
        d = new_descriptor(40'h2000, 3'd5, 16'd4);
        d.reject_beats = 3;
        push_descriptor(d);
        d = simple_descriptor(random_base(32), 3'd3, 16'd17);
        d.tlast_beat = 2;
        d.framing    = 1'b1;
        push_descriptor(d);
        push_descriptor(simple_descriptor(random_base(4), 3'd0, 16'd7));
        wait_idle(20000);
        check_counters("after the framing errors");
        check_irq("after the framing errors");

        // clear the two status bits, then mix at random with gaps
        reg_write(REG_IRQ_STATUS, 32'(IRQ_REJECT | IRQ_FRAMING));
        expected_irq = expected_irq & ~(IRQ_REJECT | IRQ_FRAMING);
        check_irq("after REJECT and FRAMING were cleared");
        stream_gap_percent = 30;
        m_ready_percent    = 70;
        for (int n = 0; n < 60; n++) begin
            push_descriptor(random_descriptor(1'b1));
        end
        wait_idle(20000);

        // a flood of short descriptors, the counters read all along
        stream_gap_percent = 0;
        m_ready_percent    = 100;
        watch_counters('{C_ACCEPTED, C_REJECTED, C_FRAMING, C_VECTORS, C_REQUESTS, C_RETURNS});
        for (int n = 0; n < 640; n++) begin
            case (n % 4)
                0:       stimulus(STIMULUS_REJECT);
                1:       stimulus(STIMULUS_FRAMING);
                default: stimulus(STIMULUS_SECTOR);
            endcase
        end
        wait_idle(20000);
        watch_stop();
        check_counters("after the flood of short descriptors");

        // each counter read in the cycle of its carry
        latency_min  = 12;
        latency_max  = 12;
        shuffle      = 1'b0;
        spread_lanes = 1'b1;
        carry_probe(C_REJECTED, STIMULUS_REJECT);
        carry_probe(C_VECTORS, STIMULUS_REJECT);
        carry_probe(C_ACCEPTED, STIMULUS_SECTOR);
        carry_probe(C_FRAMING, STIMULUS_FRAMING);
        carry_probe(C_REQUESTS, STIMULUS_SECTOR);
        carry_probe(C_RETURNS, STIMULUS_RETURN);
        carry_probe(C_DROPPED, STIMULUS_DROP);
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Core reset alone in mid-traffic, and the drain
    // ------------------------------------------------------------------------

    task automatic run_core_reset();
        int              pulses;
        int              length;
        longint unsigned beats;
        logic [31:0]     value;
        pulses = 8;
        startup(48);
        latency_min = 20;
        latency_max = 120;
        shuffle     = 1'b1;
        feed_kind   = FEED_RANDOM;
        feed_on     = 1'b1;
        wait_cycles(700);

        // alone, while vectors, requests and returns are all in flight
        core_reset_assert();
        if (pending.size() == 0) begin
            note("no request was outstanding at the core reset");
        end
        wait_cycles(3);
        expect_reg(REG_STATUS, 32'h2, 32'h6, "STATUS in a core reset");
        expect_count(REG_DESC_ACCEPTED, 0, "DESC_ACCEPTED in a core reset");
        expect_count(REG_SECTOR_REQUESTS, 0, "SECTOR_REQUESTS in a core reset");
        expect_reg(REG_DRAIN_CYCLES, 48, 32'hFFFF, "DRAIN_CYCLES in a core reset");
        core_reset_release();
        if (!s_axis_tvalid && stream_idle()) begin
            error("bench: no descriptor waiting at the core release");
        end
        watch_drain();
        wait_cycles(800);
        feed_on = 1'b0;
        wait_idle(20000);
        check_counters("after the first core reset");
        check_irq("after the first core reset");

        // released while the register domain is still in reset: 1024 cycles
        feed_on = 1'b1;
        wait_cycles(500);
        @(posedge core_clk);
        #(0.25 * period_ns);
        lite_rst_n = 1'b0;
        core_reset_assert();
        wait_cycles(6);
        core_reset_release();
        if (drain_length != 1024) begin
            error("bench: the drain length should be the reset value");
        end
        wait_cycles(30);
        #(0.15 * period_ns);
        lite_rst_n = 1'b1;
        drain_setting = 1024;
        irq_enable    = 4'h0;
        expect_reg(REG_DRAIN_CYCLES, 1024, 32'hFFFF, "DRAIN_CYCLES in the first access after a lite reset");
        expect_reg(REG_IRQ_ENABLE, 0, 32'hF, "IRQ_ENABLE after a lite reset");
        watch_drain();
        wait_cycles(600);

        // Short pulses of one to four cycles in traffic, a few cycles after a
        // transmit beat, so that request credits are on their way back to the
        // lanes. +pulse_cycles=N makes every pulse N long.
        reg_write(REG_DRAIN_CYCLES, 64);
        drain_setting = 64;
        latency_min   = 10;
        latency_max   = 50;
        for (int n = 0; n < pulses; n++) begin
            wait_cycles(250 + $urandom_range(50));
            beats = tx_beats;
            while (tx_beats == beats) begin
                wait_cycles(1);
            end
            wait_cycles(n % 3);
            length = (n % 4) + 1;
            void'($value$plusargs("pulse_cycles=%d", length));
            core_reset_assert();
            if (length > 1) begin
                wait_cycles(length - 1);
            end
            core_reset_release();
            note($sformatf("core reset pulse %0d of %0d cycles, %0d cycles after a transmit beat", n, length, n % 3));
            if (!s_axis_tvalid && stream_idle()) begin
                error("bench: no descriptor waiting at the end of a short core reset");
            end
            reg_read(REG_DESC_ACCEPTED, value);
            if (value > tally_accepted) begin
                error($sformatf("DESC_ACCEPTED reads %0d in the first access after a short core reset, %0d were taken",
                                value, tally_accepted));
            end
            watch_drain();
        end
        wait_cycles(400);
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Register domain reset alone, and the bridge across it
    // ------------------------------------------------------------------------

    task automatic lite_reset_pulse(input int lite_cycles);
        #(0.3 * period_ns);
        lite_rst_n = 1'b0;
        repeat (lite_cycles) @(posedge lite_clk);
        #(0.4 * period_ns);
        lite_rst_n = 1'b1;
        drain_setting = 1024;
        irq_enable    = 4'h0;
    endtask

    task automatic check_phy_log(input logic [8:0] address, input logic [31:0] data, input bit write,
                                 input int unsigned times, input string what);
        int unsigned found;
        found = 0;
        foreach (cfg_log[i]) begin
            if (cfg_log[i].write == write && cfg_log[i].address == address && (!write || cfg_log[i].data == data)) begin
                found++;
            end
        end
        if (found != times) begin
            error($sformatf("%s: the PHY saw the %s of register %0d %0d times, expected %0d", what,
                            write ? "write" : "read", address, found, times));
        end
    endtask

    task automatic run_lite_reset();
        logic [31:0] data;
        logic [1:0]  response;
        bit          abandoned;
        longint unsigned acks_before;
        Descriptor   d;
        startup(40);
        latency_min = 20;
        latency_max = 100;
        shuffle     = 1'b1;
        feed_kind   = FEED_RANDOM;
        feed_on     = 1'b1;

        d = new_descriptor(40'h3000, 3'd6, 16'd1);
        push_descriptor(d);
        wait_cycles(300);

        // a read abandoned by the reset, then an access in its first cycle
        fork
            lite_read(REG_DESC_ACCEPTED, data, response, abandoned);
            begin
                @(posedge lite_clk);
                @(posedge lite_clk);
                lite_reset_pulse(5);
            end
        join
        if (!abandoned) begin
            note("the read finished before the lite reset");
        end
        expect_reg(REG_ID, ID_VALUE, '1, "ID in the first access after a lite reset");
        expect_reg(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after a lite reset");
        expect_reg(REG_DRAIN_CYCLES, 1024, 32'hFFFF, "DRAIN_CYCLES after a lite reset");
        expect_reg(REG_CONTROL, 0, '1, "CONTROL after a lite reset");
        check_irq("after a lite reset");

        // a write abandoned with its response pending
        fork
            lite_write(REG_IRQ_ENABLE, 32'h5, 4'hF, response, abandoned);
            begin
                @(posedge lite_clk);
                @(posedge lite_clk);
                lite_reset_pulse(3);
            end
        join
        reg_write(REG_IRQ_ENABLE, 32'hF);
        irq_enable = 4'hF;
        check_irq("after the write in the first cycle");

        // lite reset shorter than one sb_clk period while the PHY acknowledge is high
        cfg_ack_delay = 4;
        acks_before   = cfg_ack_count;
        fork
            lite_write(REG_PHY_WINDOW + 12'd68, 32'hA11C_E017, 4'hF, response, abandoned);
            begin
                do begin
                    @(posedge lite_clk);
                end while (!cfg_ack_high && cfg_ack_count == acks_before);
                if (!cfg_ack_high) begin
                    error("bench: the PHY acknowledge was missed");
                end
                lite_reset_pulse(2);
            end
        join
        if (!abandoned) begin
            note("the PHY write was answered before the short lite reset");
        end
        lite_write(REG_PHY_WINDOW + 12'd72, 32'hB0B0_0018, 4'hF, response, abandoned);
        if (response !== OKAY) begin
            error($sformatf("PHY write in the first cycle after a short lite reset: response %b", response));
        end
        // answered on its own acknowledge, not on the one the reset cut off
        check_phy_log(9'd18, 32'hB0B0_0018, 1'b1, 1, "write after the short lite reset");
        check_phy_log(9'd17, 32'hA11C_E017, 1'b1, 1, "write cut by the short lite reset");
        expect_reg(REG_PHY_WINDOW + 12'd72, 32'hB0B0_0018, '1, "PHY register 18");
        expect_reg(REG_PHY_WINDOW + 12'd68, 32'hA11C_E017, '1, "PHY register 17");

        // lite reset after the access went to the sideband, before its acknowledge
        cfg_ack_delay = 12;
        fork
            lite_write(REG_PHY_WINDOW + 12'd80, 32'hC0C0_0020, 4'hF, response, abandoned);
            begin
                #60.0;
                lite_reset_pulse(3);
            end
        join
        lite_write(REG_PHY_WINDOW + 12'd84, 32'hD0D0_0021, 4'hF, response, abandoned);
        if (response !== OKAY) begin
            error($sformatf("PHY write after a lite reset during a sideband access: response %b", response));
        end
        check_phy_log(9'd21, 32'hD0D0_0021, 1'b1, 1, "write after the lite reset during a sideband access");
        check_phy_log(9'd20, 32'hC0C0_0020, 1'b1, 1, "write cut by the lite reset on its way");
        cfg_ack_delay = 3;
        expect_reg(REG_PHY_WINDOW + 12'd84, 32'hD0D0_0021, '1, "PHY register 21");
        reg_write(REG_IRQ_ENABLE, 32'hF);
        irq_enable = 4'hF;
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Sideband reset alone
    // ------------------------------------------------------------------------

    task automatic run_sb_reset();
        logic [31:0]     data;
        logic [1:0]      response;
        bit              abandoned;
        longint unsigned asserted;
        int unsigned     log_size;
        startup(40);
        latency_min = 20;
        latency_max = 100;
        shuffle     = 1'b1;
        feed_kind   = FEED_RANDOM;
        feed_on     = 1'b1;
        reg_write(REG_PHY_WINDOW + 12'd20, 32'h1234_5678);
        expect_reg(REG_PHY_WINDOW + 12'd20, 32'h1234_5678, '1, "PHY register 5 before the sideband reset");
        wait_cycles(200);

        // an access waiting for the PHY when the reset comes
        cfg_ack_delay = 30;
        fork
            lite_read(REG_PHY_WINDOW + 12'd24, data, response, abandoned);
            begin
                #80.0;
                sb_rst_n = 1'b0;
                asserted = cycle;
            end
        join
        if (response !== SLVERR) begin
            error($sformatf("PHY read waiting when the sideband reset came: response %b, expected SLVERR", response));
        end
        if (read_done_cycle > asserted + 60) begin
            error($sformatf("PHY read waiting at the sideband reset answered %0d cycles after it", read_done_cycle - asserted));
        end
        cfg_ack_delay = 3;
        wait_cycles(20);

        // held in reset: SLVERR at once, and no request
        log_size = cfg_log.size();
        expect_reg(REG_STATUS, 32'h4, 32'h4, "STATUS.SB_RESET");
        lite_write(REG_PHY_WINDOW + 12'd36, 32'hDEAD_0009, 4'hF, response, abandoned);
        if (response !== SLVERR) begin
            error($sformatf("PHY write while the sideband is in reset: response %b, expected SLVERR", response));
        end
        if (write_done_cycle > write_accept_cycle + 16) begin
            error($sformatf("PHY write in a sideband reset answered %0d cycles after it was taken",
                            write_done_cycle - write_accept_cycle));
        end
        lite_read(REG_PHY_WINDOW + 12'd36, data, response, abandoned);
        if (response !== SLVERR || data !== 32'h0) begin
            error($sformatf("PHY read while the sideband is in reset: response %b data %h, expected SLVERR and zero",
                            response, data));
        end
        if (read_done_cycle > read_accept_cycle + 16) begin
            error("PHY read in a sideband reset was not answered at once");
        end
        expect_reg(REG_ID, ID_VALUE, '1, "ID while the sideband is in reset");
        wait_cycles(300);
        if (cfg_log.size() != log_size) begin
            error("the PHY saw a configuration access while the sideband was in reset");
        end

        // an access in the first cycle after the release
        @(posedge lite_clk);
        #(0.2 * period_ns);
        sb_rst_n = 1'b1;
        lite_write(REG_PHY_WINDOW + 12'd40, 32'hFACE_000A, 4'hF, response, abandoned);
        if (response === OKAY) begin
            check_phy_log(9'd10, 32'hFACE_000A, 1'b1, 1, "write in the first cycle after the sideband reset");
        end else if (response === SLVERR) begin
            check_phy_log(9'd10, 32'hFACE_000A, 1'b1, 0, "write refused in the first cycle after the sideband reset");
        end else begin
            error($sformatf("write in the first cycle after the sideband reset: response %b", response));
        end
        repeat (10) @(posedge sb_clk);
        expect_reg(REG_STATUS, 32'h0, 32'h4, "STATUS.SB_RESET after the release");
        expect_reg(REG_PHY_WINDOW + 12'd20, cfg_reset_value(5), '1, "PHY register 5 after the sideband reset");
        reg_write(REG_PHY_WINDOW + 12'd44, 32'h0B0B_000B);
        expect_reg(REG_PHY_WINDOW + 12'd44, 32'h0B0B_000B, '1, "PHY register 11 after the sideband reset");
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Protocol cases at the receive pins
    // ------------------------------------------------------------------------

    // In every lane, two sectors in each of beats 1 and 2 of a flit: the
    // fourth finds the hold register taken and is retried. Then either a
    // copy of each first return comes while the re-request still waits in
    // the table, behind a full request queue, so the copy retires the slot
    // and cancels the re-request; or a copy of the retried tag comes after
    // its re-request has left, and the answer to the re-request is dropped.
    task automatic retry_meets_copy(input bit re_request_left, ref bit lane_done[8]);
        Descriptor       d;
        int              entries[$];
        int              positions[$];
        request_t        copies[8][$];
        request_t        one[$];
        int              lanes[$];
        int              per_lane[8];
        bit              ready;
        int unsigned     retried;
        longint unsigned waited;
        logic [31:0]     start[COUNTERS];
        logic [31:0]     value;
        int              expected[COUNTERS];
        string           when;
        string           lane_text;

        when      = re_request_left ? "after" : "before";
        lane_text = "";
        wait_idle(20000);
        foreach (start[k]) begin
            reg_read(COUNTER_ADDRESS[k], start[k]);
        end
        hold_all = 1'b1;
        tx_ready_percent = re_request_left ? 100 : 10;
        for (int n = 0; n < 8; n++) begin
            d = new_descriptor(40'h78_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'd40);
            foreach (d.indices[k]) begin
                d.indices[k] = 3 * k;
            end
            push_descriptor(d);
        end
        while (!stream_idle()) begin
            wait_cycles(1);
        end

        // every lane has four requests out and, unless the re-request is to
        // leave, the rest held behind a stopped transmit port
        waited = cycle;
        do begin
            wait_cycles(1);
            for (int l = 0; l < 8; l++) begin
                per_lane[l] = 0;
            end
            foreach (pending[i]) begin
                per_lane[pending[i].tag[9:7]]++;
            end
            ready = 1'b1;
            for (int l = 0; l < 8; l++) begin
                if (per_lane[l] > 0 && per_lane[l] < (re_request_left ? 40 : 4)) begin
                    ready = 1'b0;
                end
            end
        end while ((!ready || cycle < waited + 40) && cycle < waited + 2000);
        tx_ready_percent = re_request_left ? 100 : 0;
        wait_cycles(40);
        chiplet_paused = 1'b1;
        while (rx_queue.size() > 0) begin
            wait_cycles(1);
        end
        @(negedge core_clk);

        retried = tally_retried;
        for (int l = 0; l < 8; l++) begin
            entries.delete();
            positions.delete();
            foreach (pending[i]) begin
                if (pending[i].tag[9:7] == l && entries.size() < 4) begin
                    entries.push_back(i);
                    positions.push_back(entries.size());
                    copies[l].push_back('{cycle: 0, address: pending[i].address, tag: pending[i].tag});
                end
            end
            if (entries.size() == 4) begin
                lanes.push_back(l);
                compose_placed(entries, positions);
            end else begin
                copies[l].delete();
            end
        end
        wait_cycles(24);

        if (re_request_left) begin
            waited = cycle;
            while (tally_retried < retried + lanes.size() && cycle < waited + 500) begin
                wait_cycles(1);
            end
            foreach (lanes[n]) begin
                foreach (pending[i]) begin
                    for (int c = 0; c < copies[lanes[n]].size(); c++) begin
                        if (pending[i].tag == copies[lanes[n]][c].tag) begin
                            pending[i].drop = 1'b1;
                            one.delete();
                            one.push_back(copies[lanes[n]][c]);
                            compose_copies(one, '{0});
                            tally_real++;
                        end
                    end
                end
            end
        end else begin
            // one copy a beat, so that no copy is retried
            foreach (lanes[n]) begin
                compose_copies(copies[lanes[n]], '{0, 1, 3, 5});
                tally_real    += 1;
                tally_dropped += 3;
                tally_retried += 1;
                expected_irq  |= IRQ_DROPPED;
            end
        end
        wait_cycles(40);
        tx_ready_percent = 100;
        hold_all         = 1'b0;
        chiplet_paused   = 1'b0;
        release_held();
        wait_idle(20000);

        foreach (expected[k]) begin
            expected[k] = -1;
        end
        expected[C_REQUESTS] = 320 + (re_request_left ? lanes.size() : 0);
        expected[C_RETURNS]  = 320;
        expected[C_RETRIES]  = lanes.size();
        expected[C_DROPPED]  = (re_request_left ? 1 : 3) * lanes.size();
        foreach (expected[k]) begin
            if (expected[k] >= 0) begin
                reg_read(COUNTER_ADDRESS[k], value);
                if (value - start[k] != expected[k]) begin
                    error($sformatf("retried tags met by copies %s their re-requests left, in %0d lanes: %s grew by %0d, expected %0d",
                                    when, lanes.size(), counter_name[k],
                                    value - start[k], expected[k]));
                end
            end
        end
        foreach (lanes[n]) begin
            lane_done[lanes[n]] = 1'b1;
        end
        foreach (lanes[n]) begin
            lane_text = {lane_text, $sformatf(" %0d", lanes[n])};
        end
        note($sformatf("retried tags met by copies %s their re-requests left, in lanes%s", when, lane_text));
    endtask

    // The same race in every lane: two sectors in each of beats 1 and 2,
    // then copies of the beat 2 sectors some cycles later. A copy that comes
    // while the re-request is pending cancels it, and one that comes after
    // it has left is taken while the answer to the re-request is dropped.
    // With a request credit free the re-request leaves in the retry's own
    // cycle, so at every distance it must have left. Lanes are copies of one
    // partition, so at each distance every lane must choose alike.
    task automatic retry_copy_sweep(input int span);
        Descriptor       d;
        int              entries[$];
        int              positions[$];
        request_t        copies[$];
        logic [9:0]      lane_tags[8][$];
        int              lane_gap[8];
        int              sent[8][int];
        bit              seen;
        int              senders;
        for (int round = 0; round < span; round++) begin
            wait_idle(20000);
            hold_all = 1'b1;
            for (int n = 0; n < 8; n++) begin
                d = new_descriptor(40'h79_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'd4);
                foreach (d.indices[k]) begin
                    d.indices[k] = 3 * k;
                end
                push_descriptor(d);
            end
            while (pending.size() < 32) begin
                wait_cycles(1);
            end
            wait_cycles(20);
            chiplet_paused = 1'b1;
            while (rx_queue.size() > 0) begin
                wait_cycles(1);
            end
            @(negedge core_clk);
            for (int l = 0; l < 8; l++) begin
                entries.delete();
                positions.delete();
                copies.delete();
                lane_tags[l].delete();
                foreach (pending[i]) begin
                    if (pending[i].tag[9:7] == l && entries.size() < 4) begin
                        entries.push_back(i);
                        positions.push_back(entries.size());
                        if (entries.size() >= 3) begin
                            copies.push_back('{cycle: 0, address: pending[i].address, tag: pending[i].tag});
                            lane_tags[l].push_back(pending[i].tag);
                        end
                    end
                end
                if (entries.size() < 4) begin
                    lane_gap[l] = -1;
                    continue;
                end
                lane_gap[l] = (l + round) % span;
                compose_placed(entries, positions);
                wait_cycles(4 + lane_gap[l]);
                @(negedge core_clk);
                compose_copies(copies, '{1, 2});
                tally_real    += 1;
                tally_dropped += 1;
                expected_irq  |= IRQ_DROPPED;
                wait_cycles(4);
                @(negedge core_clk);
            end
            wait_cycles(60);
            for (int l = 0; l < 8; l++) begin
                if (lane_gap[l] < 0) begin
                    continue;
                end
                seen = 1'b0;
                foreach (pending[i]) begin
                    for (int t = 0; t < lane_tags[l].size(); t++) begin
                        if (pending[i].tag == lane_tags[l][t]) begin
                            pending[i].drop = 1'b1;
                            seen = 1'b1;
                        end
                    end
                end
                if (!seen) begin
                    tally_retried++;
                end
                sent[l][lane_gap[l]] = seen;
            end
            hold_all       = 1'b0;
            chiplet_paused = 1'b0;
            release_held();
        end
        wait_idle(20000);

        for (int gap = 0; gap < span; gap++) begin
            senders = 0;
            for (int l = 0; l < 8; l++) begin
                if (!sent[l].exists(gap)) begin
                    error($sformatf("bench: lane %0d had no retried tag met by a copy %0d cycles later", l, gap + 4));
                end else begin
                    senders += sent[l][gap];
                end
            end
            if (senders != 0 && senders != 8) begin
                error($sformatf("a copy %0d cycles after a retry: %0d lanes sent the re-request and %0d cancelled it",
                                gap + 4, senders, 8 - senders));
                for (int l = 0; l < 8; l++) begin
                    note($sformatf("lane %0d %s the re-request", l, sent[l][gap] ? "sent" : "cancelled"));
                end
            end
        end
        senders = 0;
        for (int l = 0; l < 8; l++) begin
            for (int gap = 0; gap < span; gap++) begin
                if (sent[l].exists(gap)) begin
                    senders += sent[l][gap];
                end
            end
        end
        if (senders != 8 * span) begin
            error($sformatf("copies %0d to %0d cycles after a retry cancelled %0d of %0d re-requests, which leave in the retry's cycle",
                            4, span + 3, 8 * span - senders, 8 * span));
        end
        note($sformatf("retried tags met by copies 4 to %0d cycles later: %0d of %0d re-requests left first",
                       span + 3, senders, 8 * span));
    endtask

    task automatic run_protocol();
        Descriptor d;
        int        entries[$];
        int        lane;
        int        before_retries;
        bit        lanes_met[8];
        bit        lanes_left[8];
        startup(32);
        latency_min       = 10;
        latency_max       = 80;
        shuffle           = 1'b1;
        partial_percent   = 50;
        junk_invalid_tags = 1'b1;
        rx_idle_junk      = 1'b1;

        // two sectors of one lane in a beat, and repeated tags after reuse
        pair_same_lane = 1'b1;
        stale_percent  = 25;
        feed_kind      = FEED_RANDOM;
        feed_on        = 1'b1;
        wait_cycles(1500);
        feed_on = 1'b0;
        wait_idle(20000);
        check_counters("after same-lane pairs and repeated tags");
        if (tally_dropped == 0) begin
            error("bench: no repeated tag was sent");
        end
        pair_same_lane = 1'b0;
        stale_percent  = 0;

        // one lane flooded: 21 sectors for one lane in three flits
        hold_all = 1'b1;
        d = new_descriptor(40'h77_0000_0000, 3'd3, 16'd21);
        foreach (d.indices[k]) begin
            d.indices[k] = 3 * k;
        end
        push_descriptor(d);
        while (pending.size() < 21) begin
            wait_cycles(1);
        end
        wait_cycles(20);
        lane = pending[0].tag[9:7];
        foreach (pending[i]) begin
            if (pending[i].tag[9:7] != lane) begin
                error("one descriptor's requests name two lanes");
            end
        end
        chiplet_paused = 1'b1;
        while (rx_queue.size() > 0) begin
            wait_cycles(1);
        end
        @(negedge core_clk);
        before_retries = tally_retries;
        for (int f = 0; f < 3; f++) begin
            entries.delete();
            for (int i = 0; i < 7; i++) begin
                entries.push_back(i);
            end
            compose_directed(entries);
        end
        hold_all = 1'b0;
        chiplet_paused = 1'b0;
        wait_idle(20000);
        if (tally_retries - before_retries != 8) begin
            error($sformatf("flooded lane: the lane model counts %0d retries, expected 8", tally_retries - before_retries));
        end
        check_counters("after a flooded lane");

        // returns for idle slots
        for (int n = 0; n < 12; n++) begin
            injections.push_back('{address: {$urandom, 8'h0} & 40'hFF_FFFF_FFE0, tag: 10'($urandom), while_tag: 10'h0,
                                   conditional: 1'b0, real_data: 1'b0});
        end
        wait_idle(20000);
        check_counters("after returns for idle slots");

        // a retried tag met by a copy of its first return
        shuffle         = 1'b0;
        partial_percent = 0;
        latency_min     = 30;
        latency_max     = 30;
        spread_lanes    = 1'b1;
        for (int round = 0; round < 3 && lanes_met.sum() with (int'(item)) < 8; round++) begin
            retry_meets_copy(1'b0, lanes_met);
        end
        retry_meets_copy(1'b1, lanes_left);
        retry_copy_sweep(6);
        credit_meets_copy(-6, 8);
        spread_lanes    = 1'b0;
        if (lanes_met.sum() with (int'(item)) < 8) begin
            error($sformatf("a copy met a waiting re-request in %0d lanes only", lanes_met.sum() with (int'(item))));
        end
        check_counters("after copies of retried tags");
        copy_meets_picked_retry();
        second_retry_of_waiting_slot(2, 13);
        kept_tag_rule();
        kept_tag_after_reset();
        retries_wait_for_credit(2, 3);
        retries_wait_for_credit(5, 1);
        re_requests_first(4);
        drop_flood(12);
        drop_backlog_fill(0, 43, 2);
        drop_backlog_fill(5, 60, 2);

        // retry storm with every table full
        clear_slot_counts();
        storm           = 1'b1;
        shuffle         = 1'b1;
        latency_min     = 60;
        latency_max     = 160;
        feed_kind       = FEED_SHORT16;
        feed_on         = 1'b1;
        watch_counters('{C_RETRIES, C_REQUESTS, C_RETURNS, C_DROPPED, C_REREADS, C_VECTORS});
        wait_cycles(3000);
        feed_on = 1'b0;
        wait_idle(20000);
        watch_stop();
        storm = 1'b0;
        check_counters("after the retry storm");
        void'(slot_coverage("retries", slot_retries));
        void'(slot_coverage("requests", slot_allocs));
        shuffle         = 1'b1;
        partial_percent = 50;
        latency_min     = 10;
        latency_max     = 80;

        // everything together with gaps
        stale_percent  = 10;
        pair_same_lane = 1'b1;
        m_ready_percent = 80;
        for (int n = 0; n < 80; n++) begin
            push_descriptor(random_descriptor(1'b0));
        end
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Back-pressure everywhere
    // ------------------------------------------------------------------------

    task automatic run_backpressure();
        logic [31:0] data;
        logic [31:0] last_requests;
        startup(32);
        tx_ready_percent   = 35;
        m_ready_percent    = 55;
        stream_gap_percent = 25;
        latency_min        = 5;
        latency_max        = 200;
        shuffle            = 1'b1;
        partial_percent    = 20;
        lite_random        = 1'b1;
        feed_kind          = FEED_RANDOM;
        feed_rejects       = 1'b1;
        feed_on            = 1'b1;
        last_requests      = 0;
        watch_counters('{C_ACCEPTED, C_REQUESTS, C_RETURNS, C_VECTORS, C_REJECTED, C_REQUESTS, C_RETURNS, C_REREADS});
        for (int n = 0; n < 8; n++) begin
            wait_cycles(400);
            reg_read(REG_SECTOR_REQUESTS, data);
            if (data < last_requests) begin
                error("SECTOR_REQUESTS went down");
            end
            last_requests = data;
            tx_ready_percent = (n % 2) ? 35 : 80;
            m_ready_percent  = (n % 3) ? 55 : 15;
        end
        watch_stop();
        early_allocation();
        final_checks();
    endtask

    // ------------------------------------------------------------------------
    // Registers and the PHY configuration window
    // ------------------------------------------------------------------------

    task automatic run_registers();
        logic [31:0]     data;
        logic [31:0]     read_data;
        logic [1:0]      response;
        logic [1:0]      read_response;
        bit              abandoned;
        bit              read_abandoned;
        int unsigned     log_size;
        logic [8:0]      number;
        Descriptor       d;
        logic [11:0]     bad_addresses[7];
        logic [3:0]      partial_strobes[4];
        int              same_cycle;
        same_cycle      = 0;
        bad_addresses   = '{12'h01C, 12'h044, 12'h100, 12'h7FC, 12'h002, 12'h005, 12'h803};
        partial_strobes = '{4'h0, 4'h1, 4'h7, 4'hE};
        startup(32);
        latency_min = 10;
        latency_max = 30;

        // reset values and read-only registers
        expect_reg(REG_ID, ID_VALUE, '1, "ID");
        expect_reg(REG_SLOTS, 48, '1, "SLOTS");
        expect_reg(REG_CONTROL, 0, '1, "CONTROL");
        expect_reg(REG_DRAIN_CYCLES, 32, 32'hFFFF, "DRAIN_CYCLES");
        expect_reg(REG_STATUS, 0, 32'h1_FF07, "STATUS when idle");
        reg_write(REG_ID, 32'h0);
        reg_write(REG_SLOTS, 32'h3);
        reg_write(REG_VECTORS_OUT, 32'h55);
        expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
        expect_reg(REG_SLOTS, 48, '1, "SLOTS after a write");
        expect_count(REG_VECTORS_OUT, 0, "VECTORS_OUT after a write");
        reg_write(REG_DRAIN_CYCLES, 32'hABCD_1234);
        expect_reg(REG_DRAIN_CYCLES, 32'h1234, 32'hFFFF, "DRAIN_CYCLES");
        reg_write(REG_DRAIN_CYCLES, 32);

        // addresses with no register, and unaligned ones
        foreach (bad_addresses[i]) begin
            logic [11:0] address;
            address = bad_addresses[i];
            lite_read(address, data, response, abandoned);
            if (response !== SLVERR || data !== 32'h0) begin
                error($sformatf("read of %h: response %b data %h, expected SLVERR and zero", address, response, data));
            end
            lite_write(address, 32'hFFFF_FFFF, 4'hF, response, abandoned);
            if (response !== SLVERR) begin
                error($sformatf("write to %h: response %b, expected SLVERR", address, response));
            end
        end

        // interrupt: REJECT raised, masked, cleared
        reg_write(REG_IRQ_ENABLE, 32'h0);
        irq_enable = 4'h0;
        d = new_descriptor(40'h3000, 3'd7, 16'd1);
        push_descriptor(d);
        wait_idle(2000);
        check_irq("REJECT with the interrupt masked");
        reg_write(REG_IRQ_ENABLE, 32'h1);
        irq_enable = 4'h1;
        check_irq("REJECT enabled");
        reg_write(REG_IRQ_STATUS, 32'h0);
        check_irq("after writing zero to IRQ_STATUS");
        reg_write(REG_IRQ_STATUS, 32'h1);
        expected_irq = expected_irq & ~IRQ_REJECT;
        check_irq("after clearing REJECT");
        reg_write(REG_IRQ_ENABLE, 32'hF);
        irq_enable = 4'hF;

        // traffic, then STATS_CLEAR
        for (int n = 0; n < 30; n++) begin
            push_descriptor(random_descriptor(1'b1));
        end
        wait_idle(20000);
        check_counters("before STATS_CLEAR");
        reg_write(REG_CONTROL, 32'h1);
        clear_tallies();
        expect_reg(REG_CONTROL, 0, 32'h1, "CONTROL.STATS_CLEAR reads zero");
        check_counters("after STATS_CLEAR");
        for (int n = 0; n < 10; n++) begin
            push_descriptor(random_descriptor(1'b0));
        end
        wait_idle(20000);
        check_counters("after STATS_CLEAR and more traffic");

        // a write and a read in the same cycle: the write comes first
        for (int n = 0; n < 4; n++) begin
            fork
                lite_write(REG_DRAIN_CYCLES, 32'(100 + n), 4'hF, response, abandoned);
                lite_read(REG_DRAIN_CYCLES, read_data, read_response, read_abandoned);
            join
            if (write_accept_cycle == read_accept_cycle) begin
                same_cycle++;
                if (read_data[15:0] !== 16'(100 + n)) begin
                    error($sformatf("read taken with a write in one cycle returned %0d, expected the new value %0d",
                                    read_data[15:0], 100 + n));
                end
            end
        end
        note($sformatf("%0d of 4 register writes and reads were taken in one cycle", same_cycle));
        reg_write(REG_DRAIN_CYCLES, 32);

        // PHY window: reads, writes, both ends, and strobes
        log_size = cfg_log.size();
        for (int n = 0; n < 12; n++) begin
            number = (n == 0) ? 9'd0 : (n == 1) ? 9'd511 : 9'($urandom);
            reg_write(REG_PHY_WINDOW + 12'(4 * number), 32'hC0DE_0000 | 32'(number) | 32'(n << 12));
            if (cfg_registers[number] !== (32'hC0DE_0000 | 32'(number) | 32'(n << 12))) begin
                error($sformatf("PHY register %0d holds %h after a write", number, cfg_registers[number]));
            end
            expect_reg(REG_PHY_WINDOW + 12'(4 * number), 32'hC0DE_0000 | 32'(number) | 32'(n << 12), '1, "PHY register");
        end
        expect_reg(REG_PHY_WINDOW + 12'd400, cfg_registers[100], '1, "PHY register 100");
        log_size = cfg_log.size();
        foreach (partial_strobes[i]) begin
            lite_write(REG_PHY_WINDOW + 12'd8, 32'h5555_AAAA, partial_strobes[i], response, abandoned);
            if (response !== SLVERR) begin
                error($sformatf("PHY write with wstrb %h: response %b, expected SLVERR", partial_strobes[i], response));
            end
        end
        if (cfg_log.size() != log_size) begin
            error("a PHY write with a partial strobe reached the PHY");
        end

        // PHY read and write taken together: the write is carried first
        cfg_ack_delay = 5;
        fork
            lite_write(REG_PHY_WINDOW + 12'd12, 32'h600D_0003, 4'hF, response, abandoned);
            lite_read(REG_PHY_WINDOW + 12'd12, read_data, read_response, read_abandoned);
        join
        if (response !== OKAY || read_response !== OKAY) begin
            error($sformatf("PHY write and read together: responses %b and %b", response, read_response));
        end
        if (write_accept_cycle == read_accept_cycle) begin
            note("the PHY write and read were taken in one cycle");
            if (read_data !== 32'h600D_0003) begin
                error($sformatf("PHY read taken with a write in one cycle returned %h, expected the new value", read_data));
            end
        end

        // BRIDGE_BUSY while a PHY access waits
        cfg_ack_delay = 40;
        fork
            lite_write(REG_PHY_WINDOW + 12'd16, 32'h0000_0004, 4'hF, response, abandoned);
            begin
                #100.0;
                lite_read(REG_STATUS, read_data, read_response, read_abandoned);
                if (read_done_cycle < write_done_cycle || write_waiting) begin
                    note("STATUS read while a PHY write waits");
                    if (read_data[STATUS_BRIDGE_BUSY] !== 1'b1) begin
                        error("STATUS.BRIDGE_BUSY is 0 while a PHY access waits");
                    end
                end
            end
        join
        cfg_ack_delay = 3;
        window_read_behind_write();
        lite_random = 1'b1;
        for (int n = 0; n < 6; n++) begin
            reg_write(REG_PHY_WINDOW + 12'(4 * (300 + n)), 32'(n * 7919));
            expect_reg(REG_PHY_WINDOW + 12'(4 * (300 + n)), 32'(n * 7919), '1, "PHY register with random timing");
        end
        lite_random = 1'b0;
        irq_status_in_core_reset();
        final_checks();

        // scan shift: the PHY must see no beat and no configuration request.
        // A routed netlist shifts its chains through the ports' registers,
        // which the RTL's protocol assertions on the other side would read as
        // beats, so they are turned off for the shift, the last step of the run.
        $assertoff;
        monitors_off      = 1'b1;
        pins_checked      = 1'b0;
        scan_shift_active = 1'b1;
        test_mode         = 1'b1;
        scan_en           = 1'b1;
        for (int n = 0; n < 300; n++) begin
            @(posedge core_clk);
            scan_lane_in = $urandom;
            scan_top_in  = 3'($urandom);
        end
        scan_shift_active = 1'b0;
    endtask

    // ========================================================================
    // Rare return and register cases
    // ========================================================================

    logic [31:0] counter_start[COUNTERS];

    task automatic read_counter_start();
        foreach (counter_start[k]) begin
            reg_read(COUNTER_ADDRESS[k], counter_start[k]);
        end
    endtask

    // A counter must have grown by its expected amount since
    // read_counter_start, unless that amount is -1
    task automatic expect_growth(input int expected[COUNTERS], input string what);
        logic [31:0] value;
        foreach (expected[k]) begin
            if (expected[k] >= 0) begin
                reg_read(COUNTER_ADDRESS[k], value);
                if (value - counter_start[k] != expected[k]) begin
                    error($sformatf("%s: %s grew by %0d, expected %0d", what, counter_name[k],
                                    value - counter_start[k], expected[k]));
                end
            end
        end
    endtask

    // In every lane, two sectors in each of beats 1 and 2 of a flit, so one
    // sector of beat 2 is retried, and in beat 0 of the next flit a copy of
    // that sector. With a request credit free, the re-request leaves in the
    // retry's own cycle, so the copy two cycles behind retires the slot
    // after it has left, and the answer to the re-request is dropped.
    task automatic copy_meets_picked_retry();
        Descriptor  d;
        int         entries[$];
        int         positions[$];
        request_t   copy[$];
        int         retried;
        logic [9:0] retried_tags[$];
        int         expected[COUNTERS];
        wait_idle(20000);
        read_counter_start();
        hold_all = 1'b1;
        for (int n = 0; n < 8; n++) begin
            d = new_descriptor(40'h7A_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'd4);
            foreach (d.indices[k]) begin
                d.indices[k] = 3 * k;
            end
            push_descriptor(d);
        end
        while (pending.size() < 32) begin
            wait_cycles(1);
        end
        wait_cycles(20);
        chiplet_paused = 1'b1;
        while (rx_queue.size() > 0) begin
            wait_cycles(1);
        end
        @(negedge core_clk);

        for (int l = 0; l < 8; l++) begin
            entries.delete();
            positions.delete();
            copy.delete();
            foreach (pending[i]) begin
                if (pending[i].tag[9:7] == l && entries.size() < 4) begin
                    entries.push_back(i);
                    positions.push_back(entries.size());
                end
            end
            if (entries.size() < 4) begin
                continue;
            end
            retried = retries_high(l, pending[entries[2]].tag) ? entries[3] : entries[2];
            copy.push_back('{cycle: 0, address: pending[retried].address, tag: pending[retried].tag});
            retried_tags.push_back(copy[0].tag);
            compose_placed(entries, positions);
            compose_copies(copy, '{0});

            // the copy is the return of the retried sector
            tally_real++;
            wait_cycles(12);
            @(negedge core_clk);
        end
        wait_cycles(60);
        foreach (retried_tags[t]) begin
            bit seen;
            seen = 1'b0;
            foreach (pending[i]) begin
                if (pending[i].tag == retried_tags[t]) begin
                    pending[i].drop = 1'b1;
                    seen = 1'b1;
                end
            end
            if (!seen) begin
                error($sformatf("tag %h was not requested again before a copy two cycles behind its retry",
                                retried_tags[t]));
                tally_retried++;
            end
        end
        if (retried_tags.size() < 4) begin
            error($sformatf("bench: only %0d lanes had four sectors for the picked-retry case", retried_tags.size()));
        end
        hold_all       = 1'b0;
        chiplet_paused = 1'b0;
        release_held();
        wait_idle(20000);

        foreach (expected[k]) begin
            expected[k] = -1;
        end
        expected[C_REQUESTS] = 32 + retried_tags.size();
        expected[C_RETURNS]  = 32;
        expected[C_RETRIES]  = retried_tags.size();
        expected[C_DROPPED]  = retried_tags.size();
        expect_growth(expected, "copies two cycles behind their retries");
        check_counters("after copies two cycles behind their retries");
        note($sformatf("copies came after the re-requests had left in %0d lanes", retried_tags.size()));
    endtask

    // A retry for a slot whose re-request still waits changes nothing. With
    // the transmit port stopped behind full tables, no lane has a request
    // credit. In each lane a pair T (low) and C (high) meets the taken hold
    // register and T is retried. A pair Z (low) and W (high) follows, so Z
    // is retried and becomes the lane's kept tag, and copies of T and C as a
    // pair come gap beats after the first, so T is retried again before its
    // re-request can leave. Once the port runs, T and Z are requested once.
    task automatic second_retry_of_waiting_slot(input int first_gap, input int gaps);
        Descriptor   d;
        request_t    lane_requests[$];
        request_t    swapped;
        request_t    items[$];
        bit          copy[$];
        int          places[$];
        int          lanes[$];
        int          gap[8];
        logic [9:0]  pair_tags[8][2];
        logic [9:0]  between_tag[8];
        logic [9:0]  model_tags[$];
        int          origin;
        int          first;
        int          fill;
        int          between;
        int          used;
        int          retries_growth;
        int          dropped_growth;
        int          times[3];
        int          ahead;
        logic [9:0]  retried_tag;
        bit          seen;
        logic [31:0] value;
        string       outcome;
        outcome = "";
        for (int round = 0; round < (gaps + 7) / 8; round++) begin
            wait_idle(20000);
            read_counter_start();
            hold_all         = 1'b1;
            tx_ready_percent = 100;

            // forty requests out in every lane
            for (int n = 0; n < 8; n++) begin
                d = new_descriptor(40'h7B_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'd40);
                foreach (d.indices[k]) begin
                    d.indices[k] = 3 * k;
                end
                push_descriptor(d);
            end
            while (pending.size() < 320) begin
                wait_cycles(1);
            end
            wait_cycles(20);

            // full tables behind a stopped port
            tx_ready_percent = 0;
            wait_cycles(4);
            for (int n = 0; n < 8; n++) begin
                d = new_descriptor(40'h7C_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'd13);
                foreach (d.indices[k]) begin
                    d.indices[k] = 3 * k;
                end
                push_descriptor(d);
            end
            while (!stream_idle()) begin
                wait_cycles(1);
            end
            wait_cycles(200);
            chiplet_paused = 1'b1;
            while (rx_queue.size() > 0) begin
                wait_cycles(1);
            end
            @(negedge core_clk);

            // Per lane, in beats of its own: a pair that takes the hold
            // register, T and C, Z and W in the first beat after them that
            // can hold a pair, single sectors in the other beats up to the
            // copies of T and C, gap beats after T and C. A beat 0 holds one
            // sector, so the layout starts late enough to keep the pairs out
            // of it, with a single sector in a beat 0 before T and C.
            sent_log.delete();
            retry_log.delete();
            order_log_on = 1'b1;
            items.delete();
            copy.delete();
            places.delete();
            lanes.delete();
            origin = 0;
            for (int l = 0; l < 8; l++) begin
                gap[l] = first_gap + (8 * round + l) % gaps;
                first  = origin + 2;
                while (first % 4 == 0 || (first + gap[l]) % 4 == 0
                       || (gap[l] == 2 && (first + 1) % 4 == 0)) begin
                    first++;
                end
                fill    = ((first - 1) % 4 == 0) ? first - 2 : first - 1;
                between = ((first + 1) % 4 == 0) ? first + 2 : first + 1;

                lane_requests.delete();
                foreach (pending[i]) begin
                    if (pending[i].tag[9:7] == l) begin
                        lane_requests.push_back('{cycle: 0, address: pending[i].address, tag: pending[i].tag});
                    end
                end
                if (lane_requests.size() < first + gap[l] - fill + 3) begin
                    error($sformatf("bench: lane %0d has %0d requests at the chiplet for a second retry %0d beats behind",
                                    l, lane_requests.size(), gap[l]));
                    continue;
                end
                lanes.push_back(l);

                // T must not carry the lane's kept tag, or C is retried first
                if (retries_high(l, lane_requests[2].tag)) begin
                    swapped          = lane_requests[2];
                    lane_requests[2] = lane_requests[3];
                    lane_requests[3] = swapped;
                end
                pair_tags[l][0] = lane_requests[2].tag;
                pair_tags[l][1] = lane_requests[3].tag;
                between_tag[l]  = lane_requests[4].tag;

                for (int i = 0; i < 6; i++) begin
                    items.push_back(lane_requests[i]);
                    copy.push_back(1'b0);
                    places.push_back(beat_place((i < 2) ? fill : (i < 4) ? first : between, i % 2));
                end
                used = 6;
                for (int b = fill + 1; b < first + gap[l]; b++) begin
                    if (b != first && b != between) begin
                        items.push_back(lane_requests[used]);
                        copy.push_back(1'b0);
                        places.push_back(beat_place(b, 0));
                        used++;
                    end
                end
                for (int i = 2; i < 4; i++) begin
                    items.push_back(lane_requests[i]);
                    copy.push_back(1'b1);
                    places.push_back(beat_place(first + gap[l], i % 2));
                end
                origin = 4 * ((first + gap[l]) / 4 + 1);

                // T's copy closes the lane model's second retry, and C's
                // finds its slot retired
                tally_real++;
                tally_retried++;
                tally_dropped++;
            end
            expected_irq |= IRQ_DROPPED;
            compose_sequence(items, copy, places);
            while (rx_queue.size() > 0) begin
                wait_cycles(1);
            end
            wait_cycles(40);

            // Every retry taken counts, one that changes nothing as well
            reg_read(REG_RETRIES, value);
            retries_growth = value - counter_start[C_RETRIES];
            reg_read(REG_RETURNS_DROPPED, value);
            dropped_growth = value - counter_start[C_DROPPED];
            if (retries_growth != 3 * lanes.size() || dropped_growth != lanes.size()) begin
                error($sformatf("second retries in %0d lanes: RETRIES grew by %0d and RETURNS_DROPPED by %0d, expected %0d and %0d",
                                lanes.size(), retries_growth, dropped_growth, 3 * lanes.size(), lanes.size()));
            end

            // re-requests once the port runs
            tx_ready_percent = 100;
            wait_cycles(150);
            foreach (lanes[n]) begin
                model_tags.delete();
                foreach (retry_log[r]) begin
                    if (retry_log[r].lane == lanes[n]) begin
                        model_tags.push_back(retry_log[r].tag);
                    end
                end
                if (model_tags.size() != 3 || model_tags[0] != pair_tags[lanes[n]][0]
                    || model_tags[1] != between_tag[lanes[n]] || model_tags[2] != pair_tags[lanes[n]][0]) begin
                    error($sformatf("bench: the lane model retried %s in lane %0d, not T %h, Z %h and T again",
                                    tag_list(model_tags), lanes[n], pair_tags[lanes[n]][0], between_tag[lanes[n]]));
                end

                times = '{0, 0, 0};
                ahead = 0;
                seen  = 1'b0;
                foreach (sent_log[i]) begin
                    if (sent_log[i].tag == pair_tags[lanes[n]][0] || sent_log[i].tag == pair_tags[lanes[n]][1]
                        || sent_log[i].tag == between_tag[lanes[n]]) begin
                        times[0] += (sent_log[i].tag == pair_tags[lanes[n]][0]);
                        times[1] += (sent_log[i].tag == pair_tags[lanes[n]][1]);
                        times[2] += (sent_log[i].tag == between_tag[lanes[n]]);
                        seen = 1'b1;
                    end else if (!seen && sent_log[i].tag[9:7] == lanes[n]) begin
                        ahead++;
                    end
                end
                if (times[0] != 1 || times[1] != 0) begin
                    error($sformatf("lane %0d: T %h, retried twice %0d beats apart while its re-request waited, was requested %0d times, and C %0d times, expected once and never",
                                    lanes[n], pair_tags[lanes[n]][0], gap[lanes[n]], times[0], times[1]));
                end
                if (times[2] != 1) begin
                    error($sformatf("lane %0d: Z %h, retried between the two retries of T, was requested %0d times, expected once",
                                    lanes[n], between_tag[lanes[n]], times[2]));
                end

                // the four requests that took the lane's credits leave first
                if (seen && ahead < 4) begin
                    error($sformatf("bench: lane %0d sent its re-requests behind %0d requests, so it had a credit when the copies came",
                                    lanes[n], ahead));
                end
                outcome = {outcome, $sformatf(" %0d:%0d", gap[lanes[n]], times[0])};

                // answers to extra re-requests are dropped as stale
                for (int t = 0; t < 3; t++) begin
                    retried_tag = (t == 2) ? between_tag[lanes[n]] : pair_tags[lanes[n]][t];
                    seen = 1'b0;
                    foreach (pending[i]) begin
                        if (times[t] > 1 && pending[i].tag == retried_tag) begin
                            pending[i].drop = seen;
                            seen = 1'b1;
                        end
                    end
                end
            end
            order_log_on   = 1'b0;
            hold_all       = 1'b0;
            chiplet_paused = 1'b0;
            release_held();
        end
        wait_idle(20000);
        check_counters("after second retries of waiting slots");
        note($sformatf("second retries while the re-request waited, beats apart and re-requests of T sent:%s", outcome));
    endtask

    function automatic string tag_list(logic [9:0] tags[$]);
        string text;
        text = (tags.size() == 0) ? "none" : "";
        foreach (tags[t]) begin
            text = {text, (t > 0) ? " " : "", $sformatf("%h", tags[t])};
        end
        return text;
    endfunction

    // A request of the tag that waits at the chiplet
    function automatic bit waiting_request(logic [9:0] tag, output request_t request);
        foreach (pending[i]) begin
            if (pending[i].tag == tag && !pending[i].stale) begin
                request = '{cycle: 0, address: pending[i].address, tag: tag};
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // One flit a lane, lane after lane: in beat 1 a pair that takes the hold
    // register, in beat 2 the pair low and high, of which the lane must
    // retry the one that the case expects and the lane model retries. With
    // a request credit free, the retried tag is requested again at once.
    task automatic kept_tag_step(input logic [9:0] fills[8][2], input logic [9:0] lows[8], input logic [9:0] highs[8],
                                 input logic [9:0] expected[8], ref bit active[8], input string what);
        request_t   items[$];
        bit         copy[$];
        int         places[$];
        request_t   request;
        logic [9:0] tags[4];
        logic [9:0] model_tags[$];
        logic [9:0] sent_tags[$];
        int         origin;
        int         lanes;
        bit         ready;
        int         growth[COUNTERS];
        read_counter_start();
        sent_log.delete();
        retry_log.delete();
        order_log_on = 1'b1;
        origin = 0;
        lanes  = 0;
        for (int l = 0; l < 8; l++) begin
            if (!active[l]) begin
                continue;
            end
            tags  = '{fills[l][0], fills[l][1], lows[l], highs[l]};
            ready = 1'b1;
            foreach (tags[t]) begin
                if (ready && !waiting_request(tags[t], request)) begin
                    error($sformatf("%s: lane %0d: tag %h has no request at the chiplet", what, l, tags[t]));
                    ready = 1'b0;
                end
            end
            if (!ready) begin
                active[l] = 1'b0;
                continue;
            end
            foreach (tags[t]) begin
                void'(waiting_request(tags[t], request));
                items.push_back(request);
                copy.push_back(1'b0);
                places.push_back(beat_place(origin + 1 + t / 2, t % 2));
            end
            origin += 4;
            lanes++;
        end
        compose_sequence(items, copy, places);
        while (rx_queue.size() > 0) begin
            wait_cycles(1);
        end
        wait_cycles(40);
        order_log_on = 1'b0;

        // the retried tag of the lane model, requested again at the pins
        for (int l = 0; l < 8; l++) begin
            if (!active[l]) begin
                continue;
            end
            model_tags.delete();
            sent_tags.delete();
            foreach (retry_log[r]) begin
                if (retry_log[r].lane == l) begin
                    model_tags.push_back(retry_log[r].tag);
                end
            end
            foreach (sent_log[i]) begin
                if (sent_log[i].tag[9:7] == l && sent_log[i].again) begin
                    sent_tags.push_back(sent_log[i].tag);
                end
            end
            if (model_tags.size() != 1 || model_tags[0] != expected[l]) begin
                error($sformatf("bench: %s: the lane model retried %s in lane %0d, the case expects %h",
                                what, tag_list(model_tags), l, expected[l]));
            end
            if (sent_tags.size() != 1 || sent_tags[0] != expected[l]) begin
                error($sformatf("%s: lane %0d, low %h and high %h with the hold register taken, requested %s again, expected %h",
                                what, l, lows[l], highs[l], tag_list(sent_tags), expected[l]));
            end
        end

        foreach (growth[k]) begin
            growth[k] = -1;
        end
        growth[C_REQUESTS] = lanes;
        growth[C_RETURNS]  = 3 * lanes;
        growth[C_RETRIES]  = lanes;
        growth[C_DROPPED]  = 0;
        expect_growth(growth, what);
    endtask

    // The kept tag in every lane. Each step gives each lane one flit in
    // turn, so between two steps of a lane every other lane retries a
    // sector, its neighbour in the pair among them. X is retried, then X
    // beside Y must be delivered and Y retried. V and then Z are retried,
    // so V in the low half is retried again, and then V, kept once more,
    // is delivered.
    localparam int KEPT_SECTORS = 21;

    task automatic kept_tag_rule();
        Descriptor  d;
        logic [9:0] fresh[8][$];
        logic [9:0] fills[8][2];
        logic [9:0] lows[8];
        logic [9:0] highs[8];
        logic [9:0] expected[8];
        logic [9:0] x_tag[8];
        logic [9:0] y_tag[8];
        logic [9:0] v_tag[8];
        bit         active[8];
        int         pick;
        wait_idle(20000);
        hold_all         = 1'b1;
        tx_ready_percent = 100;
        for (int n = 0; n < 8; n++) begin
            d = new_descriptor(40'h7D_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3,
                               16'(KEPT_SECTORS));
            foreach (d.indices[k]) begin
                d.indices[k] = 3 * k;
            end
            push_descriptor(d);
        end
        while (pending.size() < 8 * KEPT_SECTORS) begin
            wait_cycles(1);
        end
        wait_cycles(20);
        chiplet_paused = 1'b1;
        while (rx_queue.size() > 0) begin
            wait_cycles(1);
        end
        wait_cycles(4);

        for (int l = 0; l < 8; l++) begin
            fresh[l].delete();
            foreach (pending[i]) begin
                if (pending[i].tag[9:7] == l) begin
                    fresh[l].push_back(pending[i].tag);
                end
            end
            active[l] = fresh[l].size() == KEPT_SECTORS;
            if (!active[l]) begin
                error($sformatf("bench: lane %0d has %0d requests at the chiplet for the kept tag case, %0d needed",
                                l, fresh[l].size(), KEPT_SECTORS));
            end
        end

        // X retried, which must not be the lane's kept tag
        for (int l = 0; l < 8; l++) begin
            if (!active[l]) begin
                continue;
            end
            fills[l][0] = fresh[l].pop_front();
            fills[l][1] = fresh[l].pop_front();
            pick = retries_high(l, fresh[l][0]) ? 1 : 0;
            x_tag[l] = fresh[l][pick];
            fresh[l].delete(pick);
            lows[l]     = x_tag[l];
            highs[l]    = fresh[l].pop_front();
            expected[l] = x_tag[l];
        end
        kept_tag_step(fills, lows, highs, expected, active, "kept tag, X retried");

        // X in the low half beside Y
        for (int l = 0; l < 8; l++) begin
            if (active[l]) begin
                fills[l][0] = fresh[l].pop_front();
                fills[l][1] = fresh[l].pop_front();
                y_tag[l]    = fresh[l].pop_front();
                lows[l]     = x_tag[l];
                highs[l]    = y_tag[l];
                expected[l] = y_tag[l];
            end
        end
        kept_tag_step(fills, lows, highs, expected, active, "kept tag X in the low half, after retries in all other lanes");

        // V and then Z retried, then V in the low half
        for (int l = 0; l < 8; l++) begin
            if (active[l]) begin
                fills[l][0] = fresh[l].pop_front();
                fills[l][1] = fresh[l].pop_front();
                v_tag[l]    = fresh[l].pop_front();
                lows[l]     = v_tag[l];
                highs[l]    = fresh[l].pop_front();
                expected[l] = v_tag[l];
            end
        end
        kept_tag_step(fills, lows, highs, expected, active, "kept tag, V retried");
        for (int l = 0; l < 8; l++) begin
            if (active[l]) begin
                fills[l][0] = fresh[l].pop_front();
                fills[l][1] = fresh[l].pop_front();
                lows[l]     = fresh[l].pop_front();
                highs[l]    = fresh[l].pop_front();
                expected[l] = lows[l];
            end
        end
        kept_tag_step(fills, lows, highs, expected, active, "kept tag, Z retried after V");
        for (int l = 0; l < 8; l++) begin
            if (active[l]) begin
                fills[l][0] = fresh[l].pop_front();
                fills[l][1] = fresh[l].pop_front();
                lows[l]     = v_tag[l];
                highs[l]    = fresh[l].pop_front();
                expected[l] = v_tag[l];
            end
        end
        kept_tag_step(fills, lows, highs, expected, active, "V in the low half, retried again after Z");

        // V, the kept tag again
        for (int l = 0; l < 8; l++) begin
            if (active[l]) begin
                fills[l][0] = fresh[l].pop_front();
                fills[l][1] = fresh[l].pop_front();
                lows[l]     = v_tag[l];
                highs[l]    = fresh[l].pop_front();
                expected[l] = highs[l];
            end
        end
        kept_tag_step(fills, lows, highs, expected, active, "kept tag V in the low half, after its second retry");

        hold_all       = 1'b0;
        chiplet_paused = 1'b0;
        release_held();
        wait_idle(20000);
        check_counters("after the kept tag case");
        note($sformatf("kept tag held and its neighbour retried in %0d lanes", active.sum() with (int'(item))));
    endtask

    // Nothing is kept over a core reset. Each lane retries the low half
    // after a reset, and after a second reset takes the same descriptor,
    // whose slots carry the same generations again, so a low half with the
    // tag retried before the reset must be retried. Every answer is in
    // before each reset, so the drain returns nothing.
    task automatic kept_tag_after_reset();
        Descriptor  d;
        logic [9:0] fresh[8][$];
        logic [9:0] fills[8][2];
        logic [9:0] lows[8];
        logic [9:0] highs[8];
        logic [9:0] expected[8];
        logic [6:0] kept_before[8];
        bit         active[8];
        int         pick;
        for (int l = 0; l < 8; l++) begin
            active[l] = 1'b1;
        end
        for (int round = 0; round < 2; round++) begin
            wait_idle(20000);
            core_reset_assert();
            wait_cycles(4);
            core_reset_release();
            watch_drain();

            hold_all         = 1'b1;
            tx_ready_percent = 100;
            for (int n = 0; n < 8; n++) begin
                d = new_descriptor(40'h74_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'd4);
                foreach (d.indices[k]) begin
                    d.indices[k] = 3 * k;
                end
                push_descriptor(d);
            end
            while (pending.size() < 32) begin
                wait_cycles(1);
            end
            wait_cycles(20);
            chiplet_paused = 1'b1;
            while (rx_queue.size() > 0) begin
                wait_cycles(1);
            end
            wait_cycles(4);

            for (int l = 0; l < 8; l++) begin
                fresh[l].delete();
                foreach (pending[i]) begin
                    if (pending[i].tag[9:7] == l) begin
                        fresh[l].push_back(pending[i].tag);
                    end
                end
                if (!active[l]) begin
                    continue;
                end
                pick = (round == 0) ? 2 : -1;
                for (int t = 0; t < fresh[l].size(); t++) begin
                    if (round == 1 && fresh[l][t][6:0] == kept_before[l]) begin
                        pick = t;
                    end
                end
                if (fresh[l].size() != 4 || pick < 0) begin
                    error($sformatf("bench: lane %0d has %0d requests at the chiplet after a core reset, none of tag %h",
                                    l, fresh[l].size(), kept_before[l]));
                    active[l] = 1'b0;
                    continue;
                end
                lows[l]     = fresh[l][pick];
                expected[l] = lows[l];
                fresh[l].delete(pick);
                fills[l] = '{fresh[l][0], fresh[l][1]};
                highs[l] = fresh[l][2];
                kept_before[l] = lows[l][6:0];
            end
            kept_tag_step(fills, lows, highs, expected, active,
                          (round == 0) ? "first retry after a core reset"
                                       : "first retry after a second core reset, of the tag retried before it");

            hold_all       = 1'b0;
            chiplet_paused = 1'b0;
            release_held();
        end
        wait_idle(20000);
        check_counters("after retries around core resets");
        note($sformatf("low half retried after a core reset with the tag kept before it in %0d lanes",
                       active.sum() with (int'(item))));
    endtask

    // Re-requests of several slots wait for credits together. Every lane
    // takes a descriptor whose answers the chiplet holds, the transmit port
    // stops, and ten more sectors a lane take its credits and fill its
    // request queue. The held sectors then come back as a pair that takes
    // the lane's hold register and one more pair for each retry, gap beats
    // apart, with single sectors between them to keep the hold register
    // taken. Once the port runs, every retried tag is requested once, and no
    // new request of the lane leaves among its re-requests.
    localparam int CREDIT_FILL_SECTORS = 10;

    task automatic retries_wait_for_credit(input int retries, input int gap);
        Descriptor       d;
        request_t        lane_requests[$];
        request_t        items[$];
        bit              copy[$];
        int              places[$];
        int              layout_beats[$];
        bit              layout_pair[$];
        int              lanes[$];
        int              needed;
        int              previous;
        int              target;
        int              origin;
        int              used;
        int              retried;
        int              again;
        int              ahead;
        int              among;
        int              behind;
        int              tag_times[logic [9:0]];
        longint unsigned first_again;
        longint unsigned last_again;
        int              expected[COUNTERS];
        string           outcome;

        // one lane's beats from beat 1 of a flit, pairs never in a beat 0
        previous = 1;
        layout_beats.push_back(1);
        layout_pair.push_back(1'b1);
        for (int r = 0; r < retries; r++) begin
            target = previous + gap;
            while (target % 4 == 0) begin
                target++;
            end
            for (int n = previous + 1; n < target; n++) begin
                layout_beats.push_back(n);
                layout_pair.push_back(1'b0);
            end
            layout_beats.push_back(target);
            layout_pair.push_back(1'b1);
            previous = target;
        end
        needed = 0;
        foreach (layout_pair[b]) begin
            needed += layout_pair[b] ? 2 : 1;
        end

        wait_idle(20000);
        read_counter_start();
        hold_all         = 1'b1;
        tx_ready_percent = 100;

        // held answers in every lane
        for (int n = 0; n < 8; n++) begin
            d = new_descriptor(40'h76_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'(needed));
            foreach (d.indices[k]) begin
                d.indices[k] = 3 * k;
            end
            push_descriptor(d);
        end
        while (pending.size() < 8 * needed) begin
            wait_cycles(1);
        end
        wait_cycles(20);

        // no credit left behind a stopped port
        tx_ready_percent = 0;
        wait_cycles(4);
        for (int n = 0; n < 8; n++) begin
            d = new_descriptor(40'h75_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3,
                               16'(CREDIT_FILL_SECTORS));
            foreach (d.indices[k]) begin
                d.indices[k] = 3 * k;
            end
            push_descriptor(d);
        end
        while (!stream_idle()) begin
            wait_cycles(1);
        end
        wait_cycles(200);
        chiplet_paused = 1'b1;
        while (rx_queue.size() > 0) begin
            wait_cycles(1);
        end
        @(negedge core_clk);

        // the retries, lane after lane
        sent_log.delete();
        retry_log.delete();
        order_log_on = 1'b1;
        origin = 0;
        for (int l = 0; l < 8; l++) begin
            lane_requests.delete();
            foreach (pending[i]) begin
                if (pending[i].tag[9:7] == l && pending[i].address[39:32] == 8'h76) begin
                    lane_requests.push_back('{cycle: 0, address: pending[i].address, tag: pending[i].tag});
                end
            end
            if (lane_requests.size() < needed) begin
                error($sformatf("bench: lane %0d holds %0d answers for %0d retries %0d beats apart, %0d needed",
                                l, lane_requests.size(), retries, gap, needed));
                continue;
            end
            lanes.push_back(l);
            used = 0;
            foreach (layout_beats[b]) begin
                for (int half = 0; half < (layout_pair[b] ? 2 : 1); half++) begin
                    items.push_back(lane_requests[used]);
                    copy.push_back(1'b0);
                    places.push_back(beat_place(origin + layout_beats[b], half));
                    used++;
                end
            end
            origin += 4 * ((previous + 4) / 4);
        end
        compose_sequence(items, copy, places);
        while (rx_queue.size() > 0) begin
            wait_cycles(1);
        end
        wait_cycles(40);

        // the port runs again
        tx_ready_percent = 100;
        wait_cycles(200);
        order_log_on = 1'b0;

        outcome = "";
        foreach (lanes[n]) begin
            retried = 0;
            foreach (retry_log[r]) begin
                retried += (retry_log[r].lane == lanes[n]);
            end
            if (retried != retries) begin
                error($sformatf("bench: the lane model gives lane %0d %0d retries, %0d intended", lanes[n], retried, retries));
            end

            again = 0;
            tag_times.delete();
            foreach (sent_log[i]) begin
                if (sent_log[i].tag[9:7] == lanes[n] && sent_log[i].again) begin
                    if (again == 0) begin
                        first_again = sent_log[i].stamp;
                    end
                    last_again = sent_log[i].stamp;
                    again++;
                    if (tag_times.exists(sent_log[i].tag)) begin
                        tag_times[sent_log[i].tag]++;
                    end else begin
                        tag_times[sent_log[i].tag] = 1;
                    end
                end
            end
            if (again != retried) begin
                error($sformatf("lane %0d sent %0d re-requests for %0d retries taken while it had no request credit",
                                lanes[n], again, retried));
            end
            foreach (tag_times[tag]) begin
                if (tag_times[tag] > 1) begin
                    error($sformatf("lane %0d requested retried tag %h %0d times", lanes[n], tag, tag_times[tag]));
                end
            end

            // new requests against the re-requests at the pins
            ahead  = 0;
            among  = 0;
            behind = 0;
            foreach (sent_log[i]) begin
                if (sent_log[i].tag[9:7] != lanes[n] || sent_log[i].again || again == 0) begin
                    continue;
                end
                if (sent_log[i].stamp < first_again) begin
                    ahead++;
                end else if (sent_log[i].stamp > last_again) begin
                    behind++;
                end else if (sent_log[i].stamp > first_again && sent_log[i].stamp < last_again) begin
                    among++;
                end
            end
            if (among > 0) begin
                error($sformatf("lane %0d: %0d new requests left among its %0d re-requests, between stamps %0d and %0d",
                                lanes[n], among, again, first_again, last_again));
            end

            // the four requests that took the lane's credits leave first,
            // and new requests wait in the lane behind the re-requests
            if (again > 0 && ahead < 4) begin
                error($sformatf("bench: lane %0d sent its re-requests behind %0d new requests, so it had a credit when the retries came",
                                lanes[n], ahead));
            end
            if (again > 0 && behind == 0) begin
                error($sformatf("bench: lane %0d had no new request left to send after its re-requests", lanes[n]));
            end
            outcome = {outcome, $sformatf(" %0d:%0d/%0d/%0d", lanes[n], ahead, again, behind)};
        end

        hold_all       = 1'b0;
        chiplet_paused = 1'b0;
        release_held();
        wait_idle(20000);

        foreach (expected[k]) begin
            expected[k] = -1;
        end
        expected[C_REQUESTS] = lanes.size() * (needed + CREDIT_FILL_SECTORS + retries);
        expected[C_RETURNS]  = lanes.size() * (needed + CREDIT_FILL_SECTORS);
        expected[C_RETRIES]  = lanes.size() * retries;
        expected[C_DROPPED]  = 0;
        expect_growth(expected, $sformatf("%0d retries a lane without a credit, gap %0d", retries, gap));
        check_counters("after re-requests that waited for credits");
        note($sformatf("%0d retries a lane without a credit, gap %0d; lane, new requests ahead, re-requests, new requests behind:%s",
                       retries, gap, outcome));
    endtask

    // Re-requests leave ahead of new requests. One lane holds 30 slots whose
    // answers the chiplet keeps, and a descriptor of 32 new sectors enters
    // it. As its first request reaches the transmit pins, the held sectors
    // come back two a beat, one in each beat 0, through five flits, so that
    // 12 of them meet the lane's taken hold register within 15 beats, while
    // the transmit port takes every beat. No new request may leave while a
    // re-request waits, apart from one already on its way when the retry
    // came.
    //
    // A retried sector's beat at the receive pins at stamp E is at the
    // lane's retry port in the cycle after edge E + 2, and in the lane's
    // input register a cycle later. A request that the lane issued no later
    // than the cycle in which the retry stood at its port, before the lane
    // could see it, passes the lane's request port, the packer's queue and
    // the transmit register, and is at the transmit pins by E + 6. A later
    // new request counts as passing a re-request while more retries are
    // older than that than re-requests have left.
    localparam int UNDER_WAY_CYCLES = 6;

    task automatic re_requests_first(input int scenes);
        Descriptor       d;
        Descriptor       fresh;
        request_t        items[$];
        bit              copy[$];
        int              places[$];
        int              lane;
        int              retried;
        int              sent;
        int              waiting;
        int              late;
        int              under_way;
        int              between;
        longint unsigned last_before;
        longint unsigned first_retry;
        longint unsigned first_again;
        longint unsigned last_again;
        longint unsigned first_late;
        longint unsigned waited;
        string           order;
        for (int scene = 0; scene < scenes; scene++) begin
            wait_idle(20000);
            hold_all         = 1'b1;
            tx_ready_percent = 100;

            // thirty held answers in every lane
            for (int n = 0; n < 8; n++) begin
                d = new_descriptor(40'h7D_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'd30);
                foreach (d.indices[k]) begin
                    d.indices[k] = 3 * k;
                end
                push_descriptor(d);
            end
            while (pending.size() < 240) begin
                wait_cycles(1);
            end
            wait_cycles(20);

            // new sectors into the next lane
            sent_log.delete();
            retry_log.delete();
            order_log_on = 1'b1;
            fresh = new_descriptor(40'h7E_0000_0000 + 40'(scene << 20), 3'd3, 16'd32);
            foreach (fresh.indices[k]) begin
                fresh.indices[k] = k;
            end
            push_descriptor(fresh);
            waited = cycle;
            while (fresh.lane < 0 && cycle < waited + 2000) begin
                wait_cycles(1);
            end
            if (fresh.lane < 0) begin
                error("bench: the descriptor of new sectors sent no request");
                order_log_on = 1'b0;
                break;
            end
            lane = fresh.lane;
            chiplet_paused = 1'b1;
            @(negedge core_clk);

            // retries in every beat but beat 0 of each flit
            items.delete();
            copy.delete();
            places.delete();
            foreach (pending[i]) begin
                if (pending[i].tag[9:7] == lane && pending[i].address[39:32] == 8'h7D && items.size() < 30) begin
                    items.push_back('{cycle: 0, address: pending[i].address, tag: pending[i].tag});
                    copy.push_back(1'b0);
                end
            end
            for (int n = 1; n <= 17; n++) begin
                places.push_back(beat_place(n, 0));
                if (n % 4 != 0) begin
                    places.push_back(beat_place(n, 1));
                end
            end
            if (items.size() != 30) begin
                error($sformatf("bench: lane %0d holds %0d answers, 30 expected", lane, items.size()));
                order_log_on = 1'b0;
                break;
            end
            compose_sequence(items, copy, places);

            waited = cycle;
            do begin
                wait_cycles(1);
                sent = 0;
                foreach (sent_log[i]) begin
                    sent += (sent_log[i].tag[9:7] == lane && sent_log[i].again);
                end
            end while (sent < 12 && cycle < waited + 400);
            wait_cycles(20);
            order_log_on = 1'b0;

            retried = 0;
            foreach (retry_log[r]) begin
                if (retry_log[r].lane == lane) begin
                    if (retried == 0) begin
                        first_retry = retry_log[r].stamp;
                    end
                    retried++;
                end
            end
            if (retried != 12 || sent != 12) begin
                error($sformatf("bench: lane %0d had %0d retries and %0d re-requests, 12 expected", lane, retried, sent));
            end

            // first and last re-request
            first_again = 0;
            last_again  = 0;
            foreach (sent_log[i]) begin
                if (sent_log[i].tag[9:7] == lane && sent_log[i].again) begin
                    if (first_again == 0) begin
                        first_again = sent_log[i].stamp;
                    end
                    last_again = sent_log[i].stamp;
                end
            end

            // each new request against the re-requests waiting
            late        = 0;
            under_way   = 0;
            between     = 0;
            last_before = first_retry;
            order       = "";
            foreach (sent_log[i]) begin
                if (sent_log[i].tag[9:7] != lane || retried == 0 || sent_log[i].stamp <= first_retry) begin
                    continue;
                end
                if (sent_log[i].again) begin
                    order = {order, $sformatf(" %0dR", sent_log[i].stamp - first_retry)};
                    continue;
                end
                order = {order, $sformatf(" %0d", sent_log[i].stamp - first_retry)};
                waiting = 0;
                foreach (retry_log[r]) begin
                    if (retry_log[r].lane == lane && retry_log[r].stamp + UNDER_WAY_CYCLES < sent_log[i].stamp) begin
                        waiting++;
                    end
                end
                foreach (sent_log[j]) begin
                    if (sent_log[j].tag[9:7] == lane && sent_log[j].again && sent_log[j].stamp < sent_log[i].stamp) begin
                        waiting--;
                    end
                end
                if (waiting > 0) begin
                    if (late == 0) begin
                        first_late = sent_log[i].stamp;
                    end
                    late++;
                end
                if (sent_log[i].stamp < first_again) begin
                    under_way++;
                    last_before = sent_log[i].stamp;
                end else if (sent_log[i].stamp < last_again) begin
                    between++;
                end
            end
            if (late > 0) begin
                error($sformatf("lane %0d: %0d new requests left while re-requests waited, the first %0d cycles after the first retried sector was at the receive pins",
                                lane, late, first_late - first_retry));
            end
            note($sformatf("lane %0d requests, cycles after the first retry, R for a re-request:%s", lane, order));
            note($sformatf("lane %0d: first re-request %0d cycles after the first retry, %0d new requests before it, the last at %0d, and %0d between the first and last re-request",
                           lane, first_again - first_retry, under_way, last_before - first_retry, between));

            hold_all       = 1'b0;
            chiplet_paused = 1'b0;
            release_held();
        end
        wait_idle(20000);
        check_counters("after re-requests among new requests");
    endtask

    // The credit race in every lane. Four sectors a lane reach the chiplet,
    // the transmit port stops behind full request queues, and two sectors in
    // each of beats 1 and 2 leave one re-request per lane waiting in the
    // table for a credit. The port then starts again some cycles before or
    // after a beat that holds copies of both beat 2 sectors. A copy that
    // reaches the lane before its re-request has left cancels it, and
    // otherwise the re-request leaves and its answer is dropped. Lane l takes its copies in beat
    // COPY_BEATS[l] of the sequence, so each round gives each lane its own
    // distance, and every lane sees every distance from first to last. At
    // one distance the credit and the copy reach the lane in one cycle.
    localparam int COPY_BEATS[8] = '{1, 2, 3, 5, 6, 7, 9, 10};

    // A packer queue of four holds three requests ahead of one that takes a
    // credit freed by the port, and they leave at one a cycle
    localparam int QUEUE_AHEAD_CYCLES = 3;

    task automatic credit_meets_copy(input int first, input int last);
        Descriptor       d;
        int              entries[$];
        int              positions[$];
        request_t        items[$];
        bit              copy[$];
        int              places[$];
        logic [9:0]      lane_tags[8][$];
        int              lanes[$];
        int              offset[8];
        int              outcome[8][int];
        int              expected[COUNTERS];
        int              times;
        int              left;
        int              restart;
        int              senders;
        int              majority;
        longint unsigned base;
        longint unsigned arrival;
        string           text;
        string           choice[2] = '{"cancelled", "sent"};
        for (int lead = 1 - last; lead <= COPY_BEATS[7] - first; lead++) begin
            wait_idle(20000);
            read_counter_start();
            hold_all         = 1'b1;
            tx_ready_percent = 100;
            for (int n = 0; n < 8; n++) begin
                d = new_descriptor(40'h7F_0000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'd4);
                foreach (d.indices[k]) begin
                    d.indices[k] = 3 * k;
                end
                push_descriptor(d);
            end
            while (pending.size() < 32) begin
                wait_cycles(1);
            end
            wait_cycles(20);

            // Six more sectors a lane: the transmit register and the
            // packer's queue take five, which hold all four credits, and the
            // table's queue the last. Each has its slot before the copies
            // come, so no slot retired by a copy is taken again while the
            // answer to its re-request is still held.
            tx_ready_percent = 0;
            wait_cycles(4);
            for (int n = 0; n < 8; n++) begin
                d = new_descriptor(40'h7F_8000_0000 + 40'(n << 20) + 40'($urandom_range(255) << 12), 3'd3, 16'd6);
                foreach (d.indices[k]) begin
                    d.indices[k] = 3 * k;
                end
                push_descriptor(d);
            end
            while (!stream_idle()) begin
                wait_cycles(1);
            end
            wait_cycles(100);
            chiplet_paused = 1'b1;
            while (rx_queue.size() > 0) begin
                wait_cycles(1);
            end
            @(negedge core_clk);

            // the retries
            sent_log.delete();
            order_log_on = 1'b1;
            lanes.delete();
            items.delete();
            copy.delete();
            places.delete();
            for (int l = 0; l < 8; l++) begin
                entries.delete();
                positions.delete();
                lane_tags[l].delete();
                foreach (pending[i]) begin
                    if (pending[i].tag[9:7] == l && entries.size() < 4) begin
                        entries.push_back(i);
                        positions.push_back(entries.size());
                        if (entries.size() >= 3) begin
                            items.push_back('{cycle: 0, address: pending[i].address, tag: pending[i].tag});
                            copy.push_back(1'b1);
                            places.push_back(beat_place(COPY_BEATS[l], entries.size() - 3));
                            lane_tags[l].push_back(pending[i].tag);
                        end
                    end
                end
                if (entries.size() < 4) begin
                    error($sformatf("bench: lane %0d has %0d requests at the chiplet for the credit race", l, entries.size()));
                    continue;
                end
                lanes.push_back(l);
                offset[l] = COPY_BEATS[l] - lead;
                compose_placed(entries, positions);

                // the retried copy is the slot's data and the other is late
                tally_real    += 1;
                tally_dropped += 1;
            end
            expected_irq |= IRQ_DROPPED;
            while (rx_queue.size() > 0) begin
                wait_cycles(1);
            end
            wait_cycles(24);
            @(negedge core_clk);

            // copies against the port starting again
            if (lead < 0) begin
                tx_ready_percent = 100;
                restart          = cycle;
                wait_cycles(-lead);
                @(negedge core_clk);
            end
            base = cycle;
            compose_sequence(items, copy, places);
            if (lead >= 0) begin
                wait_cycles(lead);
                @(negedge core_clk);
                tx_ready_percent = 100;
                restart          = cycle;
            end
            wait_cycles(80);
            order_log_on = 1'b0;

            left = 0;
            foreach (lanes[n]) begin
                times = 0;
                arrival = base + 1 + COPY_BEATS[lanes[n]];
                foreach (sent_log[i]) begin
                    for (int t = 0; t < lane_tags[lanes[n]].size(); t++) begin
                        if (sent_log[i].tag == lane_tags[lanes[n]][t]) begin
                            times++;
                            if (sent_log[i].stamp < restart) begin
                                error($sformatf("lane %0d: tag %h requested again at stamp %0d with the transmit port stopped",
                                                lanes[n], sent_log[i].tag, sent_log[i].stamp));
                            end
                            if (sent_log[i].stamp > arrival + UNDER_WAY_CYCLES + QUEUE_AHEAD_CYCLES) begin
                                error($sformatf("lane %0d: tag %h requested again %0d cycles after its copy was at the receive pins, %0d cycles from the port's restart",
                                                lanes[n], sent_log[i].tag, sent_log[i].stamp - arrival, offset[lanes[n]]));
                            end
                        end
                    end
                end
                if (times > 1) begin
                    error($sformatf("lane %0d: a retried tag was requested %0d times, a copy %0d cycles from the port's restart",
                                    lanes[n], times, offset[lanes[n]]));
                end
                if (outcome[lanes[n]].exists(offset[lanes[n]])) begin
                    error($sformatf("bench: lane %0d met a copy %0d cycles from the port's restart twice", lanes[n], offset[lanes[n]]));
                end
                outcome[lanes[n]][offset[lanes[n]]] = times;
                left += (times > 0);
                if (times == 0) begin
                    tally_retried++;
                end
                foreach (pending[i]) begin
                    for (int t = 0; t < lane_tags[lanes[n]].size(); t++) begin
                        if (pending[i].tag == lane_tags[lanes[n]][t]) begin
                            pending[i].drop = 1'b1;
                        end
                    end
                end
            end
            tx_ready_percent = 100;
            hold_all         = 1'b0;
            chiplet_paused   = 1'b0;
            release_held();
            wait_idle(20000);

            foreach (expected[k]) begin
                expected[k] = -1;
            end
            expected[C_REQUESTS] = 10 * lanes.size() + left;
            expected[C_RETURNS]  = 10 * lanes.size();
            expected[C_RETRIES]  = lanes.size();
            expected[C_DROPPED]  = lanes.size() + left;
            expect_growth(expected, $sformatf("copies %0d to %0d cycles from the port's restart, %0d re-requests left",
                                              COPY_BEATS[0] - lead, COPY_BEATS[7] - lead, left));
        end
        check_counters("after copies against the port's restart");

        // one choice a distance, alike in all lanes, and a copy ahead of the
        // credit always cancels
        text = "";
        for (int gap = first; gap <= last; gap++) begin
            senders = 0;
            for (int l = 0; l < 8; l++) begin
                if (!outcome[l].exists(gap)) begin
                    error($sformatf("bench: lane %0d had no copy %0d cycles from the port's restart", l, gap));
                end else begin
                    senders += (outcome[l][gap] > 0);
                end
            end
            majority = (senders > 4);
            if (senders != 0 && senders != 8) begin
                for (int l = 0; l < 8; l++) begin
                    if (outcome[l].exists(gap) && (outcome[l][gap] > 0) != majority) begin
                        error($sformatf("lane %0d %s the re-request of a slot whose copy came %0d cycles from the port's restart, and %0d other lanes %s it",
                                        l, choice[!majority], gap, majority ? senders : 8 - senders, choice[majority]));
                    end
                end
            end
            text = {text, $sformatf(" %0d:%0d", gap, senders)};
        end
        for (int l = 0; l < 8; l++) begin
            if (outcome[l].exists(first) && outcome[l][first] > 0) begin
                error($sformatf("lane %0d sent a re-request whose copy came %0d cycles before the port started", l, -first));
            end
            if (outcome[l].exists(last) && outcome[l][last] == 0) begin
                error($sformatf("bench: lane %0d still cancelled a re-request with its copy %0d cycles after the port started", l, last));
            end
        end
        note($sformatf("copies against the port's restart, cycles and lanes whose re-request left:%s", text));
    endtask

    // Whole flits of returns for each idle lane in turn, back to back. From
    // beat 2 of the first flit on, a delivered sector and a retried one are
    // dropped in one cycle, so the lane's drop backlog grows by three a flit
    // and drains at one a cycle afterwards. Every sector must still count
    // once. Tags run through the lane's 128 in turn, because the return
    // path's checks take equal tags in adjacent beats for one sector.
    task automatic drop_flood(input int flits);
        request_t    drops[$];
        int          positions[$];
        int unsigned retries_before;
        int          expected[COUNTERS];
        wait_idle(20000);
        read_counter_start();
        retries_before = tally_retries;
        chiplet_paused = 1'b1;
        while (rx_queue.size() > 0) begin
            wait_cycles(1);
        end
        @(negedge core_clk);
        for (int l = 0; l < 8; l++) begin
            for (int f = 0; f < flits; f++) begin
                drops.delete();
                positions.delete();
                for (int p = 0; p < 7; p++) begin
                    drops.push_back('{cycle: 0, address: {$urandom, 8'h0} & 40'hFF_FFFF_FFE0,
                                      tag: {3'(l), 7'(7 * f + p)}});
                    positions.push_back(p);
                end
                compose_poisoned(drops, positions);
            end
        end
        chiplet_paused = 1'b0;
        wait_idle(20000);
        wait_cycles(4 * flits);

        // no slot waits, so a retried sector reaches none and counts as a
        // drop, not as the retry that the lane model counted
        tally_retries = retries_before;

        foreach (expected[k]) begin
            expected[k] = 0;
        end
        expected[C_DROPPED] = 8 * 7 * flits;
        expected[C_REREADS] = -1;
        expect_growth(expected, $sformatf("flood of %0d flits a lane", flits));
        check_counters("after a flood of dropped returns");
    endtask

    // Unrequested returns for one idle lane, back to back, until its drop
    // backlog fills. Whole flits make the lane drop a written and a retried
    // sector in one cycle in three beats of four. Pads of flits with one
    // sector a beat keep a written sector in every cycle around the
    // retries, so the count does not depend on the cycle in which a retry
    // reaches the lane. RETURNS_DROPPED must grow by the drops that the
    // backlog model passes, and reads in traffic must follow it.
    task automatic drop_backlog_fill(input int lane, input int flits, input int pad);
        request_t        drops[$];
        int              positions[$];
        int unsigned     sent;
        int unsigned     tag;
        bit              single;
        longint unsigned start;
        int              expected[COUNTERS];
        wait_idle(20000);
        reg_write(REG_IRQ_STATUS, 32'(IRQ_DROPPED));
        expected_irq = expected_irq & ~IRQ_DROPPED;
        check_irq("before the drop backlog fills");
        read_counter_start();
        chiplet_paused = 1'b1;
        while (rx_queue.size() > 0) begin
            wait_cycles(1);
        end
        @(negedge core_clk);

        backlog_lane  = lane;
        backlog_level = 0;
        backlog_in    = 0;
        backlog_lost  = 0;
        backlog_full  = 0;
        backlog_stamp = cycle;
        backlog_on    = 1'b1;

        // tags run through the lane's 128 in turn
        sent = 0;
        tag  = 0;
        for (int f = 0; f < flits + 2 * pad; f++) begin
            single = f < pad || f >= pad + flits;
            drops.delete();
            positions.delete();
            for (int p = 0; p < 7; p++) begin
                if (single && p % 2 == 0 && p != 0) begin
                    continue;
                end
                drops.push_back('{cycle: 0, address: {$urandom, 8'h0} & 40'hFF_FFFF_FFE0, tag: {3'(lane), 7'(tag)}});
                positions.push_back(p);
                tag++;
                sent++;
            end
            compose_poisoned(drops, positions);
        end
        watch_counters('{C_DROPPED});
        chiplet_paused = 1'b0;
        start = cycle;
        while ((rx_queue.size() > 0 || backlog_in < sent || backlog_level > 0) && cycle < start + 4 * sent) begin
            wait_cycles(1);
        end
        wait_cycles(20);
        watch_stop();
        backlog_on = 1'b0;

        if (backlog_in != sent || backlog_level != 0) begin
            error($sformatf("bench: the backlog model took %0d of %0d drops and holds %0d", backlog_in, sent, backlog_level));
        end
        if (backlog_full == 0) begin
            error($sformatf("bench: %0d flits did not fill the drop backlog of lane %0d", flits, lane));
        end
        foreach (expected[k]) begin
            expected[k] = 0;
        end
        expected[C_DROPPED] = sent - backlog_lost;
        expected[C_REREADS] = -1;
        expect_growth(expected, $sformatf("%0d drops in lane %0d with %0d beyond the backlog", sent, lane, backlog_lost));
        check_irq("after the drop backlog filled");
        check_counters("after the drop backlog filled");
        note($sformatf("lane %0d: %0d returns dropped back to back, %0d counted and %0d lost, the backlog full for %0d cycles",
                       lane, sent, sent - backlog_lost, backlog_lost, backlog_full));
    endtask

    // IRQ_STATUS reads zero while the core domain is in reset, with bits set
    // before it
    task automatic irq_status_in_core_reset();
        last_progress = cycle;
        push_descriptor(new_descriptor(40'h3000, 3'd7, 16'd1));
        wait_idle(2000);
        check_irq("before a core reset of an idle engine");
        if ((expected_irq & IRQ_REJECT) == 0) begin
            error("bench: REJECT not set before the core reset");
        end
        core_reset_assert();
        wait_cycles(12);
        expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS.CORE_RESET in a core reset of an idle engine");
        expect_reg(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS in a core reset");
        core_reset_release();
        watch_drain();
        check_irq("after a core reset of an idle engine");
    endtask

    // A window read taken while a window write is in the sideband domain
    // starts only once that write's acknowledge has fallen. A second write,
    // taken as soon as the first one's response is, lands while the read
    // still waits to start, and replaces the write data that the register
    // block holds. The read must still return the first write's data, and
    // both writes must reach the PHY. The read follows the first write by 0
    // to 54 lite cycles, inside the first write's 70 or so with a PHY
    // acknowledge of 8 sideband cycles.
    task automatic window_read_behind_write();
        int              spacings[8];
        logic [8:0]      number;
        logic [31:0]     first_data;
        logic [31:0]     third_data;
        logic [31:0]     read_data;
        logic [1:0]      first_response;
        logic [1:0]      third_response;
        logic [1:0]      read_response;
        bit              abandoned;
        longint unsigned first_accept;
        longint unsigned first_done;
        longint unsigned third_accept;
        longint unsigned read_accept;
        real             read_request_ns;
        int unsigned     log_size;
        int unsigned     found[3];
        string           reached;
        int              shortest;
        reached  = "";
        shortest = 0;
        spacings = '{0, 1, 5, 11, 19, 29, 41, 53};
        cfg_ack_delay = 8;
        foreach (spacings[n]) begin
            number     = 9'(200 + n);
            first_data = 32'h5EED_0000 | 32'(n << 12) | 32'(number);
            third_data = 32'hF00D_0000 | 32'(n << 12) | 32'(number + 100);
            log_size   = cfg_log.size();
            fork
                begin
                    lite_write(REG_PHY_WINDOW + 12'(4 * number), first_data, 4'hF, first_response, abandoned);
                    first_accept = write_accept_cycle;
                    first_done   = write_done_cycle;
                    lite_write(REG_PHY_WINDOW + 12'(4 * (number + 100)), third_data, 4'hF, third_response, abandoned);
                    third_accept = write_accept_cycle;
                end
                begin
                    if (spacings[n] > 0) begin
                        while (!write_waiting) begin
                            @(negedge core_clk);
                        end
                        repeat (spacings[n]) @(posedge lite_clk);
                    end
                    lite_read(REG_PHY_WINDOW + 12'(4 * number), read_data, read_response, abandoned);
                    read_accept = read_accept_cycle;
                end
            join

            if (first_response !== OKAY || third_response !== OKAY || read_response !== OKAY) begin
                error($sformatf("window read %0d lite cycles behind a write: responses %b, %b and %b for the writes and the read",
                                (read_accept - first_accept) / 2, first_response, third_response, read_response));
            end
            if (read_data !== first_data) begin
                error($sformatf("window read %0d lite cycles behind a write returned %h, expected %h",
                                (read_accept - first_accept) / 2, read_data, first_data));
            end

            // the PHY saw both writes and the read, once each
            found = '{0, 0, 0};
            for (int i = log_size; i < cfg_log.size(); i++) begin
                if (cfg_log[i].write && cfg_log[i].address == number && cfg_log[i].data == first_data) begin
                    found[0]++;
                end else if (!cfg_log[i].write && cfg_log[i].address == number) begin
                    found[1]++;
                    read_request_ns = real'(cfg_log[i].ack_time_ps) / 1000.0 - 10.0 * real'(cfg_ack_delay);
                end else if (cfg_log[i].write && cfg_log[i].address == number + 100 && cfg_log[i].data == third_data) begin
                    found[2]++;
                end
            end
            if (found[0] != 1 || found[1] != 1 || found[2] != 1 || cfg_log.size() != log_size + 3) begin
                error($sformatf("window read %0d lite cycles behind a write: the PHY saw the first write %0d times, the read %0d and the second write %0d, of %0d accesses",
                                (read_accept - first_accept) / 2, found[0], found[1], found[2], cfg_log.size() - log_size));
            end

            // The read's request reaches the PHY's pins at least two
            // sideband cycles after the read starts, so the second write
            // was taken before the read started if it came 20 ns earlier
            if (read_accept >= first_done) begin
                error($sformatf("bench: the window read was taken %0d cycles after the write's response", read_accept - first_done));
            end
            if (found[1] == 1 && real'(third_accept) * period_ns + 20.0 > read_request_ns) begin
                error($sformatf("bench: the second write was taken at cycle %0d, when the window read could have started",
                                third_accept));
            end
            reached = {reached, $sformatf(" %0d", (read_accept - first_accept) / 2)};
            if (shortest == 0 || (first_done - first_accept) / 2 < shortest) begin
                shortest = (first_done - first_accept) / 2;
            end
        end
        cfg_ack_delay = 3;
        note($sformatf("window reads taken behind a write by, in lite cycles:%s; the write took at least %0d",
                       reached, shortest));
    endtask


    // ------------------------------------------------------------------------
    // Word order in the staging rows, and descriptor contexts over a stall
    // ------------------------------------------------------------------------

    // A descriptor of a batch is one full row of eight 4-byte elements, so
    // that the row's completion alone releases its vector. Word w comes from
    // sector S of that row, except the words first_late and last_late, which
    // come from sectors of their own that answer 40 and 100 cycles after S
    // does. So in every row one bank word is written half by half, last of
    // the row, in the order given. A half marked written too early, or marked
    // again after its row was freed, shows as a wrong word on the output.
    int unsigned order_region = 0;
    Descriptor   order_last;

    function automatic Descriptor late_word_descriptor(int unsigned count, int first_late, int last_late);
        Descriptor   d;
        logic [39:0] base;
        int unsigned row;
        int unsigned word;
        int unsigned sector;
        order_region++;
        base = {8'h6C, 12'(order_region), 20'h0};
        d = new_descriptor(base, 3'd0, 16'(count));
        for (int k = 0; k < int'(count); k++) begin
            row  = k / 8;
            word = k % 8;
            sector = 3 * row + ((word == first_late) ? 1 : (word == last_late) ? 2 : 0);
            d.indices[k] = 8 * sector + word;
            sector_latency[(base + 40'(d.indices[k]) * 40'd4) >> 5] =
                (word == first_late) ? 60 : (word == last_late) ? 120 : 20;
        end
        return d;
    endfunction

    // Each lane must take at least a ring's 128 rows, or the batch has not
    // shown what it is for
    task automatic late_word_batch(int vectors, int first_late, int last_late);
        Descriptor   batch[$];
        int unsigned rows[8];
        for (int v = 0; v < vectors; v++) begin
            for (int lane = 0; lane < 8; lane++) begin
                batch.push_back(late_word_descriptor(8, first_late, last_late));
                push_descriptor(batch[$]);
            end
        end
        wait_idle(40000);
        foreach (batch[i]) begin
            if (batch[i].lane >= 0) begin
                rows[batch[i].lane] += batch[i].count / 8;
            end
        end
        for (int lane = 0; lane < 8; lane++) begin
            if (rows[lane] < 128) begin
                error($sformatf("ordering: lane %0d took %0d rows of the batch, less than its ring of 128", lane,
                                rows[lane]));
            end
        end
    endtask

    // A shifted 4-byte vector A of 64 elements ends with a flush pair that
    // is formed from A's context after A's last index word has been read.
    // Returns are held, so the sector table fills and the pipeline stops;
    // the number of A's pairs that share a sector moves the stop over A's
    // last pairs, one slot a step. Two short descriptors follow, the second
    // on another base, and may take their contexts while A is stopped. A's
    // last element must still come from A's base.
    task automatic context_sweep(int steps);
        Descriptor       d;
        logic [39:0]     base;
        int unsigned     seen_requests;
        longint unsigned quiet_since;
        for (int shared = 0; shared < steps; shared++) begin
            hold_all = 1'b1;
            for (int lane = 0; lane < 8; lane++) begin
                order_region++;
                base = {8'h6D, 12'(order_region), 20'h0};
                d = new_descriptor(base, 3'd0, 16'd64);
                d.indices[0] = 1;
                for (int p = 1; p <= 31; p++) begin
                    if (p <= shared) begin
                        d.indices[2 * p - 1] = 8 * p + 1;
                        d.indices[2 * p]     = 8 * p + 2;
                    end else begin
                        d.indices[2 * p - 1] = 8 * (2 * p) + 1;
                        d.indices[2 * p]     = 8 * (2 * p + 1) + 1;
                    end
                end
                d.indices[63] = 8 * 70 + 1;
                push_descriptor(d);
            end
            for (int lane = 0; lane < 8; lane++) begin
                order_region++;
                d = new_descriptor({8'h6E, 12'(order_region), 20'h0}, 3'd0, 16'd2);
                d.indices[0] = 0;
                d.indices[1] = 9;
                push_descriptor(d);
            end
            for (int lane = 0; lane < 8; lane++) begin
                order_region++;
                d = new_descriptor({8'h6F, 12'(order_region), 20'h0}, 3'd0, 16'd2);
                d.indices[0] = 16;
                d.indices[1] = 25;
                order_push(d);
            end
            while (!stream_idle()) begin
                wait_cycles(1);
            end
            seen_requests = tally_requests;
            quiet_since   = cycle;
            while (cycle < quiet_since + 150) begin
                wait_cycles(1);
                if (tally_requests != seen_requests) begin
                    seen_requests = tally_requests;
                    quiet_since   = cycle;
                end
            end
            hold_all = 1'b0;
            release_held();
            wait_idle(20000);
        end
    endtask


    // A descriptor whose first word is read while the allocation of the one
    // before it waits. The scene is built in one lane, found from the round
    // robin. Two fillers take all staging rows but A's and keep them, since
    // each waits for its last sector. A opens sectors, then runs 40 pairs
    // split over two open sectors, which take two cycles each and no slot,
    // so that the lane falls behind the distributor; then three quick pairs,
    // one pair that takes the table's last slot, and three more quick pairs,
    // the first of which waits for a slot. B (one index word) follows A at
    // once, so its word is read a cycle behind A's last and its allocation
    // waits for rows, and C is read while the pipeline waits for the slot.
    // A's count of opened sectors is stepped by one on either side.
    function automatic Descriptor order_small(logic [7:0] region_tag);
        Descriptor d;
        order_region++;
        d = new_descriptor({region_tag, 12'(order_region), 20'h0}, 3'd0, 16'd1);
        d.indices[0] = 0;
        return d;
    endfunction

    // the next descriptor goes to the lane after the last one's
    task automatic order_push(Descriptor d);
        push_descriptor(d);
        order_last = d;
    endtask

    task automatic order_spacers(int number);
        for (int n = 0; n < number; n++) begin
            order_push(order_small(8'h67));
        end
    endtask

    // Opened sectors of A and the staging banks already taken in each
    bit [3:0] sector_banks[int];
    int       bank_cursor;

    function automatic int join_sector(int opened, int bank, int other);
        for (int n = 0; n < opened; n++) begin
            int s;
            s = (bank_cursor + n) % opened;
            if (s != other && !sector_banks[s][bank]) begin
                sector_banks[s][bank] = 1'b1;
                bank_cursor = s + 1;
                return s;
            end
        end
        error("bench: no opened sector of A has the staging bank free");
        return 0;
    endfunction

    task automatic pending_allocation(int lane, int opened);
        Descriptor       fill[2];
        Descriptor       a;
        Descriptor       b;
        Descriptor       c;
        logic [39:0]     base;
        int              p;
        int              count;
        int              fill_rows[2];
        int              next_lane;
        int unsigned     seen_requests;
        longint unsigned quiet_since;

        if (order_last == null || order_last.lane < 0) begin
            error("bench: the lane of the last descriptor is not known, so the round robin cannot be followed");
            return;
        end
        next_lane = (order_last.lane + 1) % 8;
        order_spacers((lane + 8 - next_lane) % 8);

        // A's pairs: opened, 40 split, 3 quick, 1 new, 3 quick
        count        = 2 * (opened + 47);
        fill_rows[0] = (128 - (count + 7) / 8 + 1) / 2;
        fill_rows[1] = (128 - (count + 7) / 8) / 2;
        for (int f = 0; f < 2; f++) begin
            order_region++;
            base = {8'h68, 12'(order_region), 20'h0};
            fill[f] = new_descriptor(base, 3'd3, 16'(fill_rows[f]));
            for (int k = 0; k < fill_rows[f]; k++) begin
                fill[f].indices[k] = k;
            end
            hold_sector[base[39:5] + 35'(fill_rows[f] - 1)] = 1'b1;
            order_push(fill[f]);
            order_spacers(7);
        end

        // Pair p of A lands in staging bank p % 4, and a slot takes one
        // element group a bank. Each opened sector takes its own pair's bank,
        // and the later pairs join sectors at banks still free there.
        order_region++;
        base = {8'h69, 12'(order_region), 20'h0};
        a = new_descriptor(base, 3'd0, 16'(count));
        sector_banks.delete();
        bank_cursor = 0;
        p = 0;
        for (int s = 0; s < opened; s++) begin
            a.indices[2 * p]     = 8 * s;
            a.indices[2 * p + 1] = 8 * s + 1;
            sector_banks[s] = 4'(1 << (p % 4));
            p++;
        end
        for (int j = 0; j < 40; j++) begin
            a.indices[2 * p]     = 8 * join_sector(opened, p % 4, -1) + 2;
            a.indices[2 * p + 1] = 8 * join_sector(opened, p % 4, int'(a.indices[2 * p] / 8)) + 3;
            p++;
        end
        for (int j = 0; j < 7; j++) begin
            if (j == 3) begin
                a.indices[2 * p]     = 8 * 100;
                a.indices[2 * p + 1] = 8 * 100 + 1;
            end else begin
                a.indices[2 * p]     = 8 * join_sector(opened, p % 4, -1) + 6;
                a.indices[2 * p + 1] = a.indices[2 * p] + 1;
            end
            p++;
        end
        for (int k = 0; k < int'(a.count); k++) begin
            hold_sector[(base + 40'(a.indices[k]) * 40'd4) >> 5] = 1'b1;
        end
        order_push(a);
        order_spacers(7);

        order_region++;
        b = new_descriptor({8'h6A, 12'(order_region), 20'h0}, 3'd0, 16'd2);
        b.indices[0] = 0;
        b.indices[1] = 9;
        order_push(b);
        order_spacers(7);

        order_region++;
        c = new_descriptor({8'h6B, 12'(order_region), 20'h0}, 3'd0, 16'd2);
        c.indices[0] = 16;
        c.indices[1] = 25;
        order_push(c);

        while (!stream_idle()) begin
            wait_cycles(1);
        end
        seen_requests = tally_requests;
        quiet_since   = cycle;
        while (cycle < quiet_since + 200) begin
            wait_cycles(1);
            if (tally_requests != seen_requests) begin
                seen_requests = tally_requests;
                quiet_since   = cycle;
            end
        end
        hold_sector.delete();
        release_held();
        wait_idle(20000);
        if (a.lane != lane || fill[0].lane != lane || fill[1].lane != lane || b.lane != lane || c.lane != lane) begin
            error($sformatf("ordering: the scene for a waiting allocation in lane %0d went to lanes %0d, %0d, %0d, %0d, %0d",
                            lane, fill[0].lane, fill[1].lane, a.lane, b.lane, c.lane));
        end
    endtask

    // After the coalescing cases, on an idle engine
    task automatic ordering_sequences();
        latency_min = 20;
        latency_max = 20;

        // the high half of bank 2 last, after its low half, through the
        // whole ring of every lane
        late_word_batch(136, 4, 5);

        // one row whose last write is bank 2's low half alone, then quiet,
        // then the ring once round with that half last in every row, so
        // that the quiet row comes round again
        for (int lane = 0; lane < 8; lane++) begin
            push_descriptor(late_word_descriptor(8, 5, 4));
        end
        wait_idle(20000);
        wait_cycles(200);
        late_word_batch(136, 5, 4);
        sector_latency.delete();

        context_sweep(16);

        for (int opened = 44; opened <= 46; opened++) begin
            pending_allocation(0, opened);
        end
    endtask

    // ------------------------------------------------------------------------
    // Finished vectors of one lane, back to back
    // ------------------------------------------------------------------------

    // The vectors of a scene go to one lane, seven spacers apart, and the
    // chiplet holds the first one's sectors until the others are finished
    // and every spacer has left. Once the first vector finishes, all of them
    // wait. An unshifted vector must start in the cycle after the one before
    // it ends, since every vector but the last has at least four beats. A
    // shifted vector reads its first row only after the lane has read the
    // last row of the vector before, so it may start after up to four idle
    // cycles. Vector v has elements of 4 << sizes[v] bytes at consecutive
    // indices from firsts[v], so a 4-byte vector with an odd first index is
    // shifted.
    localparam int SHIFTED_IDLE_MAX = 4;

    int unsigned back_to_back_pairs   = 0;
    int unsigned back_to_back_shifted = 0;

    function automatic bit shifted(Descriptor d);
        logic [39:0] address;
        address = d.base + 40'(d.indices[0]) * 40'd4;
        return d.size_code == 0 && address[2];
    endfunction

    function automatic string shift_text(Descriptor d);
        return shifted(d) ? ", shifted" : "";
    endfunction

    task automatic back_to_back_scene(input int sizes[$], input int counts[$], input int firsts[$]);
        Descriptor       scene[$];
        Descriptor       d;
        logic [39:0]     base;
        int              lane;
        int unsigned     seen_requests;
        longint unsigned quiet_since;
        Descriptor       leader;
        Descriptor       follower;
        longint          idle;
        string           pair;

        if (order_last == null || order_last.lane < 0) begin
            error("bench: the lane of the last descriptor is not known, so the round robin cannot be followed");
            return;
        end
        lane = (order_last.lane + 1) % 8;

        foreach (sizes[v]) begin
            order_region++;
            base = {8'h70, 12'(order_region), 20'h0};
            d = new_descriptor(base, 3'(sizes[v]), 16'(counts[v]));
            foreach (d.indices[k]) begin
                d.indices[k] = firsts[v] + k;
                if (v == 0) begin
                    hold_sector[(base + 40'(d.indices[k]) * 40'(4 << sizes[v])) >> 5] = 1'b1;
                end
            end
            if (v > 0) begin
                order_spacers(7);
            end
            order_push(d);
            scene.push_back(d);
        end

        // later vectors finished, spacers gone
        while (!stream_idle()) begin
            wait_cycles(1);
        end
        seen_requests = tally_requests;
        quiet_since   = cycle;
        while (cycle < quiet_since + 150 || in_flight.size() > scene.size()) begin
            wait_cycles(1);
            if (tally_requests != seen_requests) begin
                seen_requests = tally_requests;
                quiet_since   = cycle;
            end
        end

        hold_sector.delete();
        release_held();
        wait_idle(20000);

        foreach (scene[v]) begin
            if (scene[v].lane != lane) begin
                error($sformatf("bench: vector %0d of the back-to-back scene for lane %0d went to lane %0d", v, lane,
                                scene[v].lane));
            end
        end
        for (int v = 1; v < scene.size(); v++) begin
            leader   = scene[v - 1];
            follower = scene[v];
            idle     = longint'(follower.first_out) - longint'(leader.last_out) - 1;
            pair     = $sformatf("in lane %0d, descriptor %0d (%0d beats%s) started at cycle %0d after %0d idle cycles, behind descriptor %0d (%0d beats%s, cycles %0d to %0d)",
                                 lane, follower.number, follower.out_beats, shift_text(follower), follower.first_out,
                                 idle, leader.number, leader.out_beats, shift_text(leader), leader.first_out,
                                 leader.last_out);
            if (leader.out_beats < 4) begin
                error($sformatf("bench: the back-to-back scene for lane %0d leads with a vector of %0d beats, fewer than four",
                                lane, leader.out_beats));
            end
            if (!shifted(follower) && idle != 0) begin
                error($sformatf("finished vectors waiting leave with no idle cycle between them: %s", pair));
            end
            if (shifted(follower) && idle > SHIFTED_IDLE_MAX) begin
                error($sformatf("a shifted vector waiting behind a vector of its lane leaves after at most %0d idle cycles: %s",
                                SHIFTED_IDLE_MAX, pair));
            end
            back_to_back_pairs++;
            if (shifted(follower)) begin
                back_to_back_shifted++;
            end
        end
    endtask

    // On an idle engine
    task automatic back_to_back_sequences();
        latency_min     = 20;
        latency_max     = 20;
        m_ready_percent = 100;

        // round robin from a lead descriptor
        order_push(order_small(8'h67));
        wait_idle(20000);

        // unshifted, one scene a lane
        back_to_back_scene('{3, 3}, '{4, 4}, '{0, 0});
        back_to_back_scene('{2, 2}, '{8, 1}, '{0, 0});
        back_to_back_scene('{1, 0}, '{16, 3}, '{0, 0});
        back_to_back_scene('{0, 3}, '{32, 2}, '{0, 0});
        back_to_back_scene('{3, 1}, '{5, 40}, '{0, 0});
        back_to_back_scene('{1, 2}, '{17, 9}, '{0, 0});
        back_to_back_scene('{2, 3, 0}, '{8, 4, 1}, '{0, 0, 0});
        back_to_back_scene('{2, 3}, '{64, 4}, '{0, 0});

        // shifted 4-byte vectors first, second and both
        back_to_back_scene('{0, 3}, '{32, 4}, '{1, 0});
        back_to_back_scene('{2, 0}, '{8, 32}, '{0, 1});
        back_to_back_scene('{0, 0}, '{33, 7}, '{1, 1});
        back_to_back_scene('{0, 0, 0}, '{64, 32, 8}, '{1, 1, 0});

        note($sformatf("%0d pairs of waiting vectors checked back to back, %0d of them with a shifted follower",
                       back_to_back_pairs, back_to_back_shifted));
    endtask

    // ------------------------------------------------------------------------
    // Staging allocation while the oldest vector leaves
    // ------------------------------------------------------------------------

    // Every lane takes three 2 KB vectors of 16-byte elements with m_axis
    // stalled and one sector of its first vector held at the chiplet. Each
    // vector takes 64 rows of the 128-row ring, so the third vector's row r
    // is the first vector's row r, which the first vector's beat r reads,
    // and element k of the third vector lies in row k / 2. The merger holds
    // up to eight beats that have not left m_axis, so row r cannot be read
    // before beat r - 8 has left. A lane that waited for all rows of its
    // first vector would start the third one only after beat 55 had left.
    //
    // Once beat r - 8 has left, row r is read and its waiting elements go on
    // within RESUME_BOUND cycles at the transmit pins. The bound allows 13
    // cycles to the pull of beat r, for a merger that keeps six to eight
    // beats, 3 to the read, 2 to the element going on and 6 to the pins.
    localparam int MERGER_AHEAD = 8;
    localparam int EARLY_PERIOD = 6;
    localparam int RESUME_BOUND = 24;

    bit scene_sectors[logic [34:0]];

    function automatic logic [34:0] element_sector(Descriptor d, int k);
        logic [39:0] address;
        address = d.base + 40'(d.indices[k]) * 40'(4 << d.size_code);
        return address[39:5];
    endfunction

    // one sector an element
    function automatic Descriptor wide_descriptor();
        Descriptor d;
        d = new_descriptor(random_base(16), 3'd2, 16'd128);
        foreach (d.indices[k]) begin
            do begin
                d.indices[k] = $urandom;
            end while (scene_sectors.exists(element_sector(d, k)));
            scene_sectors[element_sector(d, k)] = 1'b1;
        end
        return d;
    endfunction

    task automatic wait_requests_quiet(int span);
        int unsigned     seen_requests;
        longint unsigned quiet_since;
        while (!stream_idle()) begin
            wait_cycles(1);
        end
        seen_requests = tally_requests;
        quiet_since   = cycle;
        while (cycle < quiet_since + span) begin
            wait_cycles(1);
            if (tally_requests != seen_requests) begin
                seen_requests = tally_requests;
                quiet_since   = cycle;
            end
        end
    endtask

    task automatic early_allocation();
        Descriptor       scene[3][8];
        Descriptor       lead;
        Descriptor       third;
        bit              lane_taken[int];
        longint unsigned released;
        longint unsigned complete_from;
        longint unsigned stamp;
        longint unsigned first;
        int              first_element;
        int              row;
        int              gone;
        int              lanes_ahead;
        longint unsigned freed;
        longint unsigned gap;
        longint unsigned gap_most;
        longint unsigned gap_least;
        int              late;
        int              judged;
        int unsigned     open;
        int unsigned     open_most;

        // an idle engine, m_axis stalled
        feed_on = 1'b0;
        wait_idle(20000);
        tx_ready_percent   = 100;
        stream_gap_percent = 0;
        latency_min        = 40;
        latency_max        = 40;
        shuffle            = 1'b0;
        partial_percent    = 0;
        m_ready_percent    = 0;
        scene_sectors.delete();
        first_request.delete();
        staging_beat_open.delete();
        staging_log_on     = 1'b1;

        // two vectors a lane
        for (int round = 0; round < 2; round++) begin
            for (int n = 0; n < 8; n++) begin
                scene[round][n] = wide_descriptor();
                if (round == 0) begin
                    hold_sector[element_sector(scene[round][n], $urandom_range(127))] = 1'b1;
                end
                push_descriptor(scene[round][n]);
            end
        end
        wait_requests_quiet(200);

        // third vector a lane
        for (int n = 0; n < 8; n++) begin
            scene[2][n] = wide_descriptor();
            push_descriptor(scene[2][n]);
        end
        wait_requests_quiet(300);

        // A held sector reaches the receive pins no sooner than latency_min
        // after its release, and its vector is incomplete until then
        released      = cycle;
        complete_from = released + latency_min;
        hold_sector.delete();
        release_held();

        // stalled, then single beats
        wait_cycles(latency_max + 300);
        m_ready_period = EARLY_PERIOD;
        wait_idle(30000);
        m_ready_period  = 0;
        m_ready_percent = 100;
        staging_log_on  = 1'b0;

        lanes_ahead = 0;
        for (int n = 0; n < 8; n++) begin
            lead  = scene[0][n];
            third = scene[2][n];
            if (lead.lane < 0 || scene[1][n].lane != lead.lane || third.lane != lead.lane
                || lane_taken.exists(lead.lane)) begin
                error($sformatf("bench: the staging scene's descriptors %0d, %0d and %0d went to lanes %0d, %0d and %0d",
                                lead.number, scene[1][n].number, third.number, lead.lane, scene[1][n].lane,
                                third.lane));
                continue;
            end
            lane_taken[lead.lane] = 1'b1;
            if (lead.beat_cycles.size() != 64 || staging_beat_open[lead.number].size() != 64) begin
                error($sformatf("bench: %0d beats of descriptor %0d were seen, %0d with a lane, expected 64",
                                lead.beat_cycles.size(), lead.number, staging_beat_open[lead.number].size()));
                continue;
            end

            first         = FOREVER;
            first_element = -1;
            gap_most      = 0;
            gap_least     = FOREVER;
            late          = 0;
            judged        = 0;
            open_most     = 0;
            for (int k = 0; k < 128; k++) begin
                if (!first_request.exists(element_sector(third, k))) begin
                    error($sformatf("bench: element %0d of descriptor %0d was never requested", k, third.number));
                    continue;
                end
                stamp = first_request[element_sector(third, k)];
                row   = k / 2;
                if (stamp < first) begin
                    first         = stamp;
                    first_element = k;
                end

                // rows of an incomplete vector
                if (stamp < complete_from) begin
                    error($sformatf("lane %0d requested element %0d of descriptor %0d at cycle %0d, while descriptor %0d, which holds its row %0d, lacked a sector until cycle %0d",
                                    lead.lane, k, third.number, stamp, lead.number, row, complete_from));
                end

                // rows beyond the merger's reach
                if (row >= MERGER_AHEAD && stamp <= lead.beat_cycles[0]) begin
                    error($sformatf("lane %0d requested element %0d of descriptor %0d (row %0d) at cycle %0d, before the first beat of descriptor %0d left at cycle %0d",
                                    lead.lane, k, third.number, row, stamp, lead.number, lead.beat_cycles[0]));
                end else if (row >= MERGER_AHEAD && stamp <= lead.beat_cycles[row - MERGER_AHEAD]) begin
                    error($sformatf("lane %0d requested element %0d of descriptor %0d (row %0d) at cycle %0d, by cycle %0d when beat %0d of descriptor %0d left",
                                    lead.lane, k, third.number, row, stamp, lead.beat_cycles[row - MERGER_AHEAD],
                                    row - MERGER_AHEAD, lead.number));
                end

                // rows read in place of a beat that left, with two slots free
                if (row >= MERGER_AHEAD) begin
                    freed = lead.beat_cycles[row - MERGER_AHEAD];
                    open  = staging_beat_open[lead.number][row - MERGER_AHEAD];
                    if (open > open_most) begin
                        open_most = open;
                    end
                    if (open + 2 > slots) begin
                        continue;
                    end
                    judged++;
                    gap = (stamp > freed) ? stamp - freed : 0;
                    if (gap > gap_most) begin
                        gap_most = gap;
                    end
                    if (gap < gap_least) begin
                        gap_least = gap;
                    end
                    if (stamp > freed + RESUME_BOUND) begin
                        late++;
                        error($sformatf("lane %0d requested element %0d of descriptor %0d (row %0d) at cycle %0d, %0d cycles after beat %0d of descriptor %0d left at cycle %0d, more than %0d",
                                        lead.lane, k, third.number, row, stamp, gap, row - MERGER_AHEAD,
                                        lead.number, freed, RESUME_BOUND));
                    end
                end
            end

            // reads ahead of the whole vector
            gone = 0;
            foreach (lead.beat_cycles[b]) begin
                if (lead.beat_cycles[b] < first) begin
                    gone++;
                end
            end
            if (first >= lead.beat_cycles[63 - MERGER_AHEAD]) begin
                error($sformatf("lane %0d requested descriptor %0d first at cycle %0d (element %0d), after %0d of 64 beats of descriptor %0d had left (beat %0d at cycle %0d, last at cycle %0d)",
                                lead.lane, third.number, first, first_element, gone, lead.number,
                                63 - MERGER_AHEAD, lead.beat_cycles[63 - MERGER_AHEAD], lead.beat_cycles[63]));
            end else begin
                lanes_ahead++;
            end
            note($sformatf("lane %0d: descriptor %0d first requested at cycle %0d with %0d of 64 beats of descriptor %0d gone (cycles %0d to %0d)",
                           lead.lane, third.number, first, gone, lead.number, lead.beat_cycles[0], lead.beat_cycles[63]));
            if (judged == 0) begin
                error($sformatf("bench: no element of descriptor %0d was judged against its row's read, the lane's slots were full",
                                third.number));
            end
            note($sformatf("lane %0d: %0d elements of descriptor %0d in rows %0d to 63 requested %0d to %0d cycles after beat r - %0d left, %0d late, at most %0d of %0d slots open",
                           lead.lane, judged, third.number, MERGER_AHEAD, gap_least, gap_most, MERGER_AHEAD, late,
                           open_most, slots));
        end
        note($sformatf("%0d of 8 lanes started their third 2 KB vector while their first was leaving", lanes_ahead));
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        core_rst_n   = 1'b0;
        lite_rst_n   = 1'b0;
        sb_rst_n     = 1'b0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        scan_lane_in = '0;
        scan_top_in  = '0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("max_cycles=%d", max_cycles));
        $display("NOTE  run %s, core clock %0.3f ns", test_name, period_ns);
        case (test_name)
            "workload":     run_workload();
            "dense32":      run_dense32();
            "dense4":       run_dense4();
            "coalesce":     run_coalesce();
            "retire":       run_retire();
            "reject":       run_reject();
            "core_reset":   run_core_reset();
            "lite_reset":   run_lite_reset();
            "sb_reset":     run_sb_reset();
            "protocol":     run_protocol();
            "backpressure": run_backpressure();
            "registers":    run_registers();
            default:        error($sformatf("no run named %s", test_name));
        endcase
        finish_run();
    end

endmodule
