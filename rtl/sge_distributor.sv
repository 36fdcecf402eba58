// ============================================================================
// sge_distributor.sv  Descriptor checks and index delivery to lanes
// ============================================================================

module sge_distributor (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // Descriptor stream
    input  logic                 s_axis_tvalid,
    output logic                 s_axis_tready,
    input  logic [255:0]         s_axis_tdata,
    input  logic                 s_axis_tlast,

    // Lane ingress, fields shared by all lanes
    output logic [7:0]           idx_desc_valid,
    output logic [39:0]          idx_desc_base,
    output logic [1:0]           idx_desc_size,
    output logic [8:0]           idx_desc_count,
    output logic [7:0]           idx_desc_dest,
    output logic [7:0]           idx_desc_id,
    output logic [7:0]           idx_valid,
    output logic [63:0]          idx_data,
    input  logic [7:0]           idx_word_credit,
    input  logic [7:0]           idx_desc_credit,

    // Rejection records to the merger
    output logic                 reject_valid,
    output logic [7:0]           reject_dest,
    output logic [7:0]           reject_id,
    input  logic                 reject_pop,

    // Statistics
    output logic                 desc_accepted,
    output logic                 desc_rejected,
    output logic                 framing_error
);

    localparam logic [1:0] MODE_HEADER = 2'd0;
    localparam logic [1:0] MODE_INDEX  = 2'd1;
    localparam logic [1:0] MODE_SKIP   = 2'd2;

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

    // ========================================================================
    // Header decode at the port
    // ========================================================================

    // Every beat is decoded as if it were a header while it is written, so
    // the checks stay out of the classify cycle. The count limits are written
    // out bit by bit to keep the port path short.
    logic [4:0]                  port_base;
    logic [2:0]                  port_size;
    logic [15:0]                 port_count;
    logic                        count_zero;
    logic                        count_high;
    logic                        over_256;
    logic                        over_128;
    logic                        over_64;
    logic                        misaligned;
    logic                        too_long;
    logic                        port_reject;
    logic [7:0]                  port_words;
    logic [5:0]                  port_beats;

    assign port_base  = s_axis_tdata[4:0];
    assign port_size  = s_axis_tdata[42:40];
    assign port_count = s_axis_tdata[63:48];

    always_comb begin
        case (port_size[1:0])
            2'd0:    misaligned = |port_base[1:0];
            2'd1:    misaligned = |port_base[2:0];
            2'd2:    misaligned = |port_base[3:0];
            default: misaligned = |port_base[4:0];
        endcase
    end

    // At most 2048 bytes: 128 elements of 16 bytes, 64 of 32 bytes
    assign count_zero  = !(|port_count);
    assign count_high  = |port_count[15:9];
    assign over_256    = count_high | (port_count[8] & (|port_count[7:0]));
    assign over_128    = count_high | port_count[8] | (port_count[7] & (|port_count[6:0]));
    assign over_64     = count_high | port_count[8] | port_count[7] | (port_count[6] & (|port_count[5:0]));
    assign too_long    = port_size[1] & (port_size[0] ? over_64 : over_128);
    assign port_reject = port_size[2] | misaligned | count_zero | over_256 | too_long;
    assign port_words  = 8'(port_count[8:1] + 8'(port_count[0]));
    assign port_beats  = 6'(port_count[8:3] + 6'(|port_count[2:0]));

    // ========================================================================
    // Beat buffer
    // ========================================================================

    // Four beats, written straight from the port. Three pointers walk it:
    // write, classify (runs ahead to parse the next header) and release.
    logic [2:0]                  write_pointer;
    logic [2:0]                  classify_pointer;
    logic [2:0]                  release_pointer;
    logic [3:0][255:0]           beat_data;
    logic [3:0]                  beat_last;
    logic [3:0]                  beat_reject;
    logic [3:0][7:0]             beat_words;
    logic [3:0][5:0]             beat_beats;
    logic [3:0]                  beat_index;
    logic                        push;
    logic                        classify;
    logic [1:0]                  release_count;
    logic [2:0]                  count;
    logic                        ready;

    // The ready flop resets a cycle after the port, so the pin is also gated
    // by the synchronized reset, which falls with the port. A beat taken by
    // the flop alone in that cycle is lost in the reset that follows.
    assign s_axis_tready = ready & rst_n;
    assign push          = s_axis_tvalid & ready;

    // The words of a beat reach idx_data through a word mux, so bit j of
    // every word sits by idx_data[j]. Each beat has a gate for every 16-bit
    // column of its four words (64 flops) and one for the sideband, which
    // sits apart.
    for (genvar i = 0; i < 4; i++) begin : g_beat

        logic                    sideband_clk;
        logic                    beat_write;
        logic [255:0]            data;
        logic                    last;
        logic                    reject;
        logic [7:0]              words;
        logic [5:0]              beats;

        assign beat_write = push & (write_pointer[1:0] == 2'(i));

        for (genvar c = 0; c < 4; c++) begin : g_column
            logic                column_clk;
            logic [3:0][15:0]    column;

            sge_clock_gate u_beat_gate (
                .clk         (clk),
                .enable      (beat_write),
                .scan_enable (scan_en),
                .gated_clk   (column_clk)
            );

            always_ff @(posedge column_clk) begin
                for (int w = 0; w < 4; w++) begin
                    column[w] <= s_axis_tdata[64*w + 16*c +: 16];
                end
            end

            for (genvar w = 0; w < 4; w++) begin : g_word
                assign data[64*w + 16*c +: 16] = column[w];
            end
        end

        sge_clock_gate u_sideband_gate (
            .clk         (clk),
            .enable      (beat_write),
            .scan_enable (scan_en),
            .gated_clk   (sideband_clk)
        );

        always_ff @(posedge sideband_clk) begin
            last   <= s_axis_tlast;
            reject <= port_reject;
            words  <= port_words;
            beats  <= port_beats;
        end

        assign beat_data[i]   = data;
        assign beat_last[i]   = last;
        assign beat_reject[i] = reject;
        assign beat_words[i]  = words;
        assign beat_beats[i]  = beats;

    end

    logic [2:0]                  count_kept;
    logic [1:0]                  release_slot;
    logic [1:0]                  data_slot;

    // The port's valid only picks between two precomputed results
    assign count_kept = count - 3'(release_count);

    // Copies of the release slot select the index flags and the index word,
    // so the wide word mux stays off the path to the release and ready logic
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer    <= 3'd0;
            classify_pointer <= 3'd0;
            release_pointer  <= 3'd0;
            release_slot     <= 2'd0;
            data_slot        <= 2'd0;
            count            <= 3'd0;
            ready            <= 1'b0;
        end
        else begin
            write_pointer    <= write_pointer + 3'(push);
            classify_pointer <= classify_pointer + 3'(classify);
            release_pointer  <= release_pointer + 3'(release_count);
            release_slot     <= release_slot + release_count;
            data_slot        <= release_slot + release_count;
            count            <= count_kept + 3'(push);
            ready            <= push ? count_kept != 3'd3 : count_kept != 3'd4;
        end
    end

    // ========================================================================
    // Classified beat
    // ========================================================================

    logic [1:0]                  classify_slot;
    logic                        classify_last;
    logic                        header_reject;
    logic [7:0]                  header_words;
    logic [5:0]                  header_beats;
    logic [39:0]                 header_base;
    logic [1:0]                  header_size;
    logic [8:0]                  header_count;
    logic [7:0]                  header_dest;
    logic [7:0]                  header_id;
    logic [1:0]                  flag_slot;

    // A copy of the slot selects the narrow fields, so the wide field mux
    // stays off the path to the lane compare
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            flag_slot <= 2'd0;
        end
        else begin
            flag_slot <= classify_pointer[1:0] + 2'(classify);
        end
    end

    assign classify_slot = classify_pointer[1:0];
    assign classify_last = beat_last[flag_slot];
    assign header_reject = beat_reject[flag_slot];
    assign header_words  = beat_words[flag_slot];
    assign header_beats  = beat_beats[flag_slot];
    assign header_base   = beat_data[classify_slot][39:0];
    assign header_size   = beat_data[classify_slot][41:40];
    assign header_count  = beat_data[classify_slot][56:48];
    assign header_dest   = beat_data[classify_slot][71:64];
    assign header_id     = beat_data[classify_slot][79:72];

    // ========================================================================
    // Framing
    // ========================================================================

    logic [1:0]                  mode;
    logic [5:0]                  beats_left;
    logic                        early_last;
    logic                        header_valid;
    logic                        reject_full;
    logic                        at_header;
    logic                        accept;
    logic                        reject;

    // A header waits until both the header register and the rejection queue
    // have room, which keeps the decode out of the classify condition
    assign at_header = mode == MODE_HEADER;
    assign classify  = (write_pointer != classify_pointer) & (!at_header | (!header_valid & !reject_full));
    assign accept    = classify & at_header & !header_reject;
    assign reject    = classify & at_header & header_reject;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            mode          <= MODE_HEADER;
            beats_left    <= 6'd0;
            early_last    <= 1'b0;
            desc_accepted <= 1'b0;
            desc_rejected <= 1'b0;
            framing_error <= 1'b0;
        end
        else begin
            desc_accepted <= accept;
            desc_rejected <= reject;
            framing_error <= 1'b0;
            if (classify) begin
                case (mode)
                    MODE_HEADER: begin
                        if (header_reject) begin
                            mode <= classify_last ? MODE_HEADER : MODE_SKIP;
                        end
                        else begin
                            mode       <= MODE_INDEX;
                            beats_left <= header_beats;
                            early_last <= classify_last;
                        end
                    end
                    MODE_INDEX: begin
                        beats_left <= beats_left - 6'd1;
                        if (beats_left == 6'd1) begin
                            mode          <= MODE_HEADER;
                            framing_error <= early_last | !classify_last;
                        end
                        else if (classify_last) begin
                            early_last <= 1'b1;
                        end
                    end
                    default: begin
                        if (classify_last) begin
                            mode <= MODE_HEADER;
                        end
                    end
                endcase
            end
        end
    end

    // Index beats are kept for the emitter, every other beat is released
    always_ff @(posedge clk) begin
        if (classify) begin
            beat_index[classify_slot] <= mode == MODE_INDEX;
        end
    end

    // ========================================================================
    // Header register
    // ========================================================================

    logic [39:0]                 next_base;
    logic [1:0]                  next_size;
    logic [8:0]                  next_count;
    logic [7:0]                  next_dest;
    logic [7:0]                  next_id;
    logic [7:0]                  next_words;
    logic                        start;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            header_valid <= 1'b0;
        end
        else if (accept) begin
            header_valid <= 1'b1;
        end
        else if (start) begin
            header_valid <= 1'b0;
        end
    end

    logic                        header_clk;
    logic                        header_open;

    // The register follows the classified beat while it is empty, so its
    // gate needs no decode
    assign header_open = !header_valid;

    sge_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_open),
        .scan_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
        next_base  <= header_base;
        next_size  <= header_size;
        next_count <= header_count;
        next_dest  <= header_dest;
        next_id    <= header_id;
        next_words <= header_words;
    end

    // ========================================================================
    // Rejection queue
    // ========================================================================

    logic [2:0]                  reject_write;
    logic [2:0]                  reject_read;
    logic [2:0]                  reject_write_next;
    logic [2:0]                  reject_read_next;
    logic [3:0][15:0]            reject_entry;

    assign reject_write_next = reject_write + 3'(reject);
    assign reject_read_next  = reject_read + 3'(reject_pop);

    // The valid and full flags are registered, for the merger's choice and
    // the classify condition
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reject_write <= 3'd0;
            reject_read  <= 3'd0;
            reject_valid <= 1'b0;
            reject_full  <= 1'b0;
        end
        else begin
            reject_write <= reject_write_next;
            reject_read  <= reject_read_next;
            reject_valid <= reject_write_next != reject_read_next;
            reject_full  <= (reject_write_next - reject_read_next) == 3'd4;
        end
    end

    // The free entry follows the classified beat and is kept by the pointer
    // step on a rejection
    always_ff @(posedge clk) begin
        if (!reject_full) begin
            reject_entry[reject_write[1:0]] <= {header_id, header_dest};
        end
    end

    assign reject_dest = reject_entry[reject_read[1:0]][7:0];
    assign reject_id   = reject_entry[reject_read[1:0]][15:8];

    // ========================================================================
    // Lane credits
    // ========================================================================

    logic [7:0]                  word_returned;
    logic [7:0]                  desc_returned;
    logic [7:0][7:0]             word_credit;
    logic [7:0][2:0]             desc_credit;
    logic [7:0]                  charge_lane;
    logic [7:0]                  charge_words;

    // Returned credits are registered first, they come from the far lanes
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            word_returned <= '0;
            desc_returned <= '0;
        end
        else begin
            word_returned <= idx_word_credit;
            desc_returned <= idx_desc_credit;
        end
    end

    // A descriptor is charged in full the cycle after its lane is chosen
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int k = 0; k < 8; k++) begin
                word_credit[k] <= 8'd128;
                desc_credit[k] <= 3'd4;
            end
        end
        else begin
            for (int k = 0; k < 8; k++) begin
                word_credit[k] <= word_credit[k] - (charge_words & {8{charge_lane[k]}}) + 8'(word_returned[k]);
                desc_credit[k] <= desc_credit[k] - 3'(charge_lane[k]) + 3'(desc_returned[k]);
            end
        end
    end

    // ========================================================================
    // Lane choice
    // ========================================================================

    logic                        active;
    logic [7:0]                  active_lane;
    logic [7:0]                  words_left;
    logic [1:0]                  word;
    logic [1:0]                  word_select;
    logic                        emit;
    logic                        finish;
    logic [7:0]                  lane_fits;
    logic [7:0]                  lane_open;
    logic [7:0]                  charge_lane_late;
    logic [7:0]                  request;
    logic [7:0]                  masked;
    logic [7:0]                  first_masked;
    logic [7:0]                  first_request;
    logic [7:0]                  choice;
    logic [7:0]                  grant;
    logic [7:0]                  grant_mask;
    logic [7:0]                  grant_last;
    logic [7:0]                  fit_words;

    // The compare against the credit counters is registered, so it lags the
    // counters by a cycle. Returned credits only make it cautious, and the
    // lanes charged in the last two cycles are left out. An empty header
    // register compares the beat being classified, which it takes next.
    assign fit_words = header_valid ? next_words : header_words;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lane_fits        <= '0;
            lane_open        <= '0;
            charge_lane_late <= '0;
        end
        else begin
            for (int k = 0; k < 8; k++) begin
                lane_fits[k] <= word_credit[k] >= fit_words;
                lane_open[k] <= desc_credit[k] != 3'd0;
            end
            charge_lane_late <= charge_lane;
        end
    end

    // Round robin, chosen ahead from registers with both priority searches
    // side by side; the start waits only for the header and the last word of
    // the descriptor before
    always_comb begin
        request = lane_fits & lane_open & ~charge_lane & ~charge_lane_late;
        for (int k = 0; k < 8; k++) begin
            grant_mask[k] = |(grant_last & 8'((1 << k) - 1));
        end
        masked  = request & grant_mask;
        for (int k = 0; k < 8; k++) begin
            first_masked[k]  = masked[k] & !(|(masked & 8'((1 << k) - 1)));
            first_request[k] = request[k] & !(|(request & 8'((1 << k) - 1)));
        end
        if (|masked) begin
            choice = first_masked;
        end
        else begin
            choice = first_request;
        end
    end

    assign grant = choice & {8{header_valid & (!active | finish)}};
    assign start = |grant;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            grant_last     <= '0;
            charge_lane    <= '0;
            idx_desc_valid <= '0;
        end
        else begin
            if (start) begin
                grant_last <= choice;
            end
            charge_lane    <= grant;
            idx_desc_valid <= grant;
        end
    end

    // The descriptor fields stay on the lane ports until the next start. The
    // gate keeps the wide start fan-out off the late lane choice.
    logic                        descriptor_clk;

    sge_clock_gate u_descriptor_gate (
        .clk         (clk),
        .enable      (start),
        .scan_enable (scan_en),
        .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
        charge_words   <= next_words;
        idx_desc_base  <= next_base;
        idx_desc_size  <= next_size;
        idx_desc_count <= next_count;
        idx_desc_dest  <= next_dest;
        idx_desc_id    <= next_id;
    end

    // ========================================================================
    // Index words
    // ========================================================================

    logic                        release_ready;
    logic                        beat_end;
    logic                        release_first;
    logic                        release_second;
    logic [2:0]                  release_pointer_next;

    // The head beat is sent as up to four words while the classify pointer
    // is already past it
    assign release_ready = release_pointer != classify_pointer;
    assign emit          = active & release_ready & beat_index[release_slot];
    assign finish        = emit & (words_left == 8'd1);
    assign beat_end      = emit & ((word == 2'd3) | (words_left == 8'd1));

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            active      <= 1'b0;
            active_lane <= '0;
            words_left  <= 8'd0;
            word        <= 2'd0;
            word_select <= 2'd0;
            idx_valid   <= '0;
        end
        else begin
            if (start) begin
                active      <= 1'b1;
                active_lane <= grant;
                words_left  <= next_words;
            end
            else if (finish) begin
                active <= 1'b0;
            end
            else if (emit) begin
                words_left <= words_left - 8'd1;
            end
            if (beat_end) begin
                word        <= 2'd0;
                word_select <= 2'd0;
            end
            else if (emit) begin
                word        <= word + 2'd1;
                word_select <= word + 2'd1;
            end
            idx_valid <= active_lane & {8{emit}};
        end
    end

    // The word is loaded every cycle and is read only with idx_valid. A copy
    // of the word count drives the wide mux, away from the release logic.
    always_ff @(posedge clk) begin
        idx_data <= beat_data[data_slot][64*word_select +: 64];
    end

    // ========================================================================
    // Beat release
    // ========================================================================

    // Up to two beats a cycle: the finished index beat and a header behind it
    assign release_pointer_next = release_pointer + 3'd1;
    assign release_first        = release_ready & (!beat_index[release_slot] | beat_end);
    assign release_second       = release_first & (release_pointer_next != classify_pointer) & !beat_index[release_slot + 2'd1];
    assign release_count        = 2'(release_first) + 2'(release_second);

endmodule
