// ============================================================================
// lane_expand.sv  Index expansion, two element addresses a cycle
// ============================================================================

module lane_expand (
    input  logic             clk,
    input  logic             rst_n,

    // Descriptor queue head
    input  logic             desc_valid,
    input  logic [39:0]      desc_base,
    input  logic [1:0]       desc_size,
    input  logic [8:0]       desc_count,
    input  logic [7:0]       desc_dest,
    input  logic [7:0]       desc_id,
    input  logic [6:0]       desc_start_word,
    output logic             desc_pop,

    // Index buffer read port
    input  logic             word_ready,
    output logic             word_free,
    output logic             index_read_enable,
    output logic [6:0]       index_read_address,
    input  logic [63:0]      index_read_data,

    // Vector allocation
    output logic             alloc_valid,
    output logic [7:0]       alloc_rows,
    output logic [6:0]       alloc_beats,
    output logic             alloc_shift,
    output logic [5:0]       alloc_last_bytes,
    output logic [7:0]       alloc_dest,
    output logic [7:0]       alloc_id,
    input  logic             alloc_ready,
    input  logic [6:0]       alloc_row_start,
    input  logic [6:0]       open_rows,
    input  logic             rows_short,
    output logic [7:0]       rows_due,

    // Padding preset
    output logic             preset_valid,
    output logic [6:0]       preset_row,
    output logic [7:0]       preset_words,

    // Element pairs
    output logic             pair_valid,
    input  logic             pair_ready,
    output logic [1:0]       elem_valid,
    output logic [1:0][34:0] elem_sector,
    output logic [1:0][3:0]  elem_banks,
    output logic [1:0][63:0] elem_dest,
    output logic             pair_shared,

    output logic             busy
);

    // ========================================================================
    // Descriptor contexts
    // ========================================================================

    // Two contexts, so one descriptor is read while the last pairs of the
    // previous one are still in the address stage
    logic [39:0] context_base       [2];
    logic [1:0]  context_size       [2];
    logic [8:0]  context_count      [2];
    logic [7:0]  context_dest       [2];
    logic [7:0]  context_id         [2];
    logic [6:0]  context_beats      [2];
    logic [6:0]  context_beats_more [2];
    logic [1:0]  context_busy;
    logic        context_next;

    logic [6:0]  context_whole      [2];
    logic        context_part       [2];
    logic [2:0]  context_tail       [2];

    // Beats of the vector, at most 64, as count / (32 / size) rounded up.
    // The first word reaches the pairing stage two cycles after the context
    // is loaded, so the sums are registered from the context itself.
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            unique case (context_size[c])
                2'd0: begin
                    context_whole[c] = 7'(context_count[c][8:3]);
                    context_part[c]  = |context_count[c][2:0];
                    context_tail[c]  = context_count[c][2:0];
                end
                2'd1: begin
                    context_whole[c] = 7'(context_count[c][8:2]);
                    context_part[c]  = |context_count[c][1:0];
                    context_tail[c]  = {context_count[c][1:0], 1'b0};
                end
                2'd2: begin
                    context_whole[c] = 7'(context_count[c][8:1]);
                    context_part[c]  = context_count[c][0];
                    context_tail[c]  = {context_count[c][0], 2'b00};
                end
                default: begin
                    context_whole[c] = 7'(context_count[c]);
                    context_part[c]  = 1'b0;
                    context_tail[c]  = 3'd0;
                end
            endcase
        end
    end

    // The row added by the shift comes only with a full last row, so with no part beat
    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            context_beats[c]      <= context_whole[c] + 7'(context_part[c]);
            context_beats_more[c] <= context_whole[c] + 7'd1;
        end
    end

    // ========================================================================
    // Word reads
    // ========================================================================

    logic        read_active;
    logic        read_parity;
    logic        read_first;
    logic [6:0]  read_address;
    logic [7:0]  read_words;
    logic        read_start;
    logic        read_issue;

    // Word on the index buffer output
    logic        ram_valid;
    logic        ram_first;
    logic        ram_last;
    logic        ram_parity;
    logic [1:0]  ram_size;
    logic [2:0]  ram_tail;
    logic        ram_count_odd;
    logic        ram_base_bit;
    logic        ram_free;
    logic        consume;

    assign read_start = desc_valid & ~read_active & ~context_busy[context_next];
    assign ram_free   = ~ram_valid | consume;
    assign read_issue = read_active & word_ready & ram_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_active  <= 1'b0;
            context_next <= 1'b0;
        end
        else begin
            if (read_start) begin
                read_active  <= 1'b1;
                context_next <= ~context_next;
            end
            else if (read_issue && read_words == 8'd1) begin
                read_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_start) begin
            read_parity  <= context_next;
            read_first   <= 1'b1;
            read_address <= desc_start_word;
            read_words   <= 8'((10'(desc_count) + 10'd1) >> 1);
        end
        else if (read_issue) begin
            read_first   <= 1'b0;
            read_address <= read_address + 7'd1;
            read_words   <= read_words - 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (read_start) begin
            context_base[context_next]  <= desc_base;
            context_size[context_next]  <= desc_size;
            context_count[context_next] <= desc_count;
            context_dest[context_next]  <= desc_dest;
            context_id[context_next]    <= desc_id;
        end
    end

    assign desc_pop           = read_start;
    assign word_free          = read_issue;
    assign index_read_enable  = read_issue;
    assign index_read_address = read_address;

    // The index buffer holds its output until the next read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_valid <= 1'b0;
        end
        else begin
            ram_valid <= read_issue | (ram_valid & ~consume);
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            ram_first     <= read_first;
            ram_last      <= read_words == 8'd1;
            ram_parity    <= read_parity;
            ram_size      <= context_size[read_parity];
            ram_tail      <= context_tail[read_parity];
            ram_count_odd <= context_count[read_parity][0];
            ram_base_bit  <= context_base[read_parity][2];
        end
    end

    // ========================================================================
    // Pairing
    // ========================================================================

    // One stall for the whole pipeline, from flops alone, so that no ready
    // ripples back through the stages
    logic        alloc_held;
    logic        advance;
    logic        address_stall;
    logic        flush;
    logic        first_allowed;

    // Pairing state of the descriptor at this stage
    logic        pairing_parity;
    logic        pairing_shift;
    logic        flush_pending;
    logic [31:0] held_index;
    logic [10:3] pair_offset;

    logic [31:0] word_low;
    logic [31:0] word_high;
    logic        first_shift;
    logic        shift_now;
    logic [10:3] pair_step;

    // Offsets count 4-byte words, and the first element is always valid
    logic [31:0] next_index   [2];
    logic [36:2] next_scaled  [2];
    logic        next_second;
    logic [10:2] next_offset;
    logic        next_last;
    logic        next_parity;
    logic [1:0]  next_size;

    // Index stage register
    logic         address_valid;
    logic         index_valid;
    logic         index_last;
    logic         index_parity;
    logic [1:0]   index_size;
    logic         index_second;
    logic [10:2]  index_offset;
    logic [12:2]  index_low  [2];
    logic [36:12] index_high [2];
    logic [39:12] index_base;

    assign word_low       = index_read_data[31:0];
    assign word_high      = index_read_data[63:32];

    // A 4-byte vector whose first element has address bit 2 set is placed
    // one word late; base bit 2 and index bit 0 give that address bit
    assign first_shift = (ram_size == 2'd0) & (ram_base_bit ^ word_low[0]);
    assign shift_now   = ram_first ? first_shift : pairing_shift;

    assign advance       = ~(pair_valid & ~pair_ready) & ~(address_valid & address_stall);
    assign first_allowed = ~ram_first | ~alloc_held;
    assign flush         = advance & flush_pending;
    assign consume       = advance & ~flush_pending & ram_valid & first_allowed;

    assign pair_step = 8'd1 << ram_size;

    // Selects come from flops alone; a pair that is not taken is not loaded
    assign next_index[0] = (flush_pending | (~ram_first & pairing_shift)) ? held_index : word_low;
    assign next_index[1] = (~ram_first & pairing_shift) ? word_low : word_high;

    // Pairs of a shifted vector are (pad, e0), (e1, e2), (e3, e4) and on
    always_comb begin
        next_second = 1'b1;
        next_offset = ram_first ? 9'd0 : {pair_offset, 1'b0};
        next_last   = ram_last;
        next_parity = ram_parity;
        next_size   = ram_size;
        if (flush_pending) begin
            next_second = 1'b0;
            next_offset = {pair_offset, 1'b0};
            next_last   = 1'b1;
            next_parity = pairing_parity;
            next_size   = 2'd0;
        end
        else if (shift_now && ram_first) begin
            next_second = 1'b0;
            next_offset = 9'd1;
            next_last   = ram_last & ram_count_odd;
        end
        else if (shift_now) begin
            next_last = ram_last & ram_count_odd;
        end
        else if (ram_last && ram_count_odd) begin
            next_second = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
        end
        else if (flush) begin
            flush_pending <= 1'b0;
        end
        else if (consume) begin
            flush_pending <= ram_last & shift_now & ~ram_count_odd;
        end
    end

    always_ff @(posedge clk) begin
        if (consume) begin
            pairing_parity <= ram_parity;
            pairing_shift  <= shift_now;
            held_index     <= word_high;
            pair_offset    <= (ram_first ? 8'd0 : pair_offset) + pair_step;
        end
    end

    // Scale by the element size here. The 38-bit sum of base and scaled index
    // is spread over three stages, each adding one part and handing its carry
    // on: bits 11:2 here behind the index buffer, bits 23:12 in the address
    // stage and bits 39:24 as the pair is registered.
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            next_scaled[e] = 35'(next_index[e]) << next_size;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            index_valid <= 1'b0;
        end
        else if (advance) begin
            index_valid <= flush | consume;
        end
    end

    always_ff @(posedge clk) begin
        if (flush || consume) begin
            index_last   <= next_last;
            index_parity <= next_parity;
            index_size   <= next_size;
            index_second <= next_second;
            index_offset <= next_offset;
            index_base   <= context_base[next_parity][39:12];
            for (int e = 0; e < 2; e++) begin
                index_low[e]  <= {1'b0, context_base[next_parity][11:2]} + {1'b0, next_scaled[e][11:2]};
                index_high[e] <= next_scaled[e][36:12];
            end
        end
    end

    // ========================================================================
    // Vector allocation
    // ========================================================================

    // A vector has at most 65 rows and its last beat whole words, so the
    // top row bit and the low byte bits are zero. The shift pads word 0 of
    // the first row, and the tail pad never covers word 0.
    logic [2:0]  vector_end;
    logic [6:0]  vector_rows;
    logic [7:1]  tail_words;
    logic        alloc_take;
    logic        alloc_parity;
    logic [6:0]  alloc_row_count;
    logic [5:2]  alloc_last_words;
    logic [7:1]  alloc_tail_words;

    // The shift adds a row only when the last row was full
    assign vector_end  = ram_tail + 3'(first_shift);
    assign vector_rows = (first_shift & (ram_tail == 3'd0)) ? context_beats_more[ram_parity] : context_beats[ram_parity];
    assign tail_words  = (vector_end == 3'd0) ? 7'h00 : (7'h7f << (vector_end - 3'd1));
    assign alloc_take  = alloc_valid & alloc_ready;

    assign alloc_rows       = {1'b0, alloc_row_count};
    assign alloc_last_bytes = {alloc_last_words, 2'b00};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alloc_held <= 1'b0;
        end
        else if (consume && ram_first) begin
            alloc_held <= 1'b1;
        end
        else if (alloc_take) begin
            alloc_held <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (consume && ram_first) begin
            alloc_row_count  <= vector_rows;
            alloc_beats      <= context_beats[ram_parity];
            alloc_shift      <= first_shift;
            alloc_last_words <= (ram_tail == 3'd0) ? 4'd8 : {1'b0, ram_tail};
            alloc_dest       <= context_dest[ram_parity];
            alloc_id         <= context_id[ram_parity];
            alloc_parity     <= ram_parity;
            alloc_tail_words <= tail_words;
        end
    end

    // Row start of each context, taken at the allocation
    logic [6:0]  row_start [2];
    logic        newest_parity;

    always_ff @(posedge clk) begin
        if (alloc_take) begin
            row_start[alloc_parity] <= alloc_row_start;
            newest_parity           <= alloc_parity;
        end
    end

    // ========================================================================
    // Rows due
    // ========================================================================

    // Index words left before the next allocation is wanted: zero once the
    // descriptor being read has no allocation yet, all ones with no
    // descriptor being read. The merger serves the smallest first.
    logic [1:0]  context_claimed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            context_claimed <= 2'b00;
        end
        else begin
            for (int c = 0; c < 2; c++) begin
                if (read_start && context_next == c[0]) begin
                    context_claimed[c] <= 1'b0;
                end
                else if (alloc_take && alloc_parity == c[0]) begin
                    context_claimed[c] <= 1'b1;
                end
            end
        end
    end

    always_comb begin
        if (alloc_held || (read_active && !context_claimed[read_parity])) begin
            rows_due = 8'd0;
        end
        else if (read_active) begin
            rows_due = read_words;
        end
        else begin
            rows_due = 8'hff;
        end
    end

    // ========================================================================
    // Padding preset
    // ========================================================================

    // The next allocation waits for both presets of a vector. The tail
    // preset waits until the vector's last row is free.
    logic        preset_first_pending;
    logic        preset_tail_pending;
    logic        preset_single_row;
    logic [6:0]  preset_base;
    logic [6:0]  preset_last_offset;
    logic        preset_shift;
    logic [7:1]  preset_tail_words;

    // The allocation is offered once both presets of the vector before have left
    assign alloc_valid = alloc_held & ~preset_first_pending & ~preset_tail_pending;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            preset_first_pending <= 1'b0;
            preset_tail_pending  <= 1'b0;
            preset_valid         <= 1'b0;
        end
        else begin
            preset_valid <= preset_first_pending | (preset_tail_pending & ~rows_short);
            if (preset_first_pending) begin
                preset_first_pending <= 1'b0;
                if (preset_single_row) begin
                    preset_tail_pending <= 1'b0;
                end
            end
            else if (preset_tail_pending && !rows_short) begin
                preset_tail_pending <= 1'b0;
            end
            if (alloc_take) begin
                preset_first_pending <= alloc_shift;
                preset_tail_pending  <= alloc_tail_words != 7'h00;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_take) begin
            preset_single_row  <= alloc_row_count == 7'd1;
            preset_base        <= alloc_row_start;
            preset_last_offset <= alloc_row_count - 7'd1;
            preset_shift       <= alloc_shift;
            preset_tail_words  <= alloc_tail_words;
        end
    end

    always_ff @(posedge clk) begin
        if (preset_first_pending) begin
            preset_row   <= preset_base;
            preset_words <= {preset_single_row ? preset_tail_words : 7'h00, preset_shift};
        end
        else begin
            preset_row   <= preset_base + preset_last_offset;
            preset_words <= {preset_tail_words, 1'b0};
        end
    end

    // ========================================================================
    // Address stage
    // ========================================================================

    logic         address_last;
    logic         address_parity;
    logic [1:0]   address_size;
    logic         address_second;
    logic [10:2]  address_offset;
    logic [24:12] middle_sum    [2];
    logic [23:2]  address       [2];
    logic         address_carry [2];
    logic [36:24] address_upper [2];
    logic [39:24] address_base;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
        end
        else if (advance) begin
            address_valid <= index_valid;
        end
    end

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            middle_sum[e] = {1'b0, index_base[23:12]} + {1'b0, index_high[e][23:12]} + 13'(index_low[e][12]);
        end
    end

    always_ff @(posedge clk) begin
        if (advance && index_valid) begin
            address_last   <= index_last;
            address_parity <= index_parity;
            address_size   <= index_size;
            address_second <= index_second;
            address_offset <= index_offset;
            address_base   <= index_base[39:24];
            for (int e = 0; e < 2; e++) begin
                address[e]       <= {middle_sum[e][23:12], index_low[e][11:2]};
                address_carry[e] <= middle_sum[e][24];
                address_upper[e] <= index_high[e][36:24];
            end
        end
    end

    // Context is free once its last pair has left the address stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            context_busy <= 2'b00;
        end
        else begin
            for (int c = 0; c < 2; c++) begin
                if (read_start && context_next == c[0]) begin
                    context_busy[c] <= 1'b1;
                end
                else if (advance && address_valid && address_last && address_parity == c[0]) begin
                    context_busy[c] <= 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Staging placement
    // ========================================================================

    logic [10:2] place_word [2];
    logic [6:0]  place_row  [2];
    logic [5:0]  place_last;
    logic        row_wait;

    always_comb begin
        place_word[0] = address_offset;
        place_word[1] = address_offset | (9'd1 << address_size);
        for (int e = 0; e < 2; e++) begin
            place_row[e] = row_start[address_parity] + 7'(place_word[e][10:5]);
        end
    end

    // Wait for the row start of this pair's vector, with no bypass from the
    // streamer, and for the rows that an older vector still holds
    assign place_last    = address_second ? place_word[1][10:5] : place_word[0][10:5];
    assign row_wait      = rows_short & (address_parity == newest_parity) & (7'(place_last) >= open_rows);
    assign address_stall = (alloc_held & (alloc_parity == address_parity)) | row_wait;

    // Output pair, fields kept compact and decoded below. A pair with one
    // element has it in position 0.
    logic [1:0]  out_bank [2];
    logic        out_half [2];
    logic [2:0]  out_word [2];
    logic [6:0]  out_row  [2];
    logic [1:0]  out_size;
    logic        out_second;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end
        else if (advance) begin
            pair_valid <= address_valid;
        end
        else if (pair_ready) begin
            pair_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && address_valid) begin
            out_second  <= address_second;
            pair_shared <= (address_size == 2'd0) & address_second;
            out_size    <= address_size;
            for (int e = 0; e < 2; e++) begin
                elem_sector[e] <= {address_base + 16'(address_upper[e]) + 16'(address_carry[e]), address[e][23:5]};
                out_bank[e]    <= place_word[e][4:3];
                out_half[e]    <= place_word[e][2];
                out_word[e]    <= address[e][4:2];
                out_row[e]     <= place_row[e];
            end
        end
    end

    // ========================================================================
    // Destination fields
    // ========================================================================

    logic [1:0][63:0] own_dest;
    logic [2:0]       low_word [2][4];

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            unique case (out_size)
                2'd0, 2'd1: elem_banks[e] = 4'b0001 << out_bank[e];
                2'd2:       elem_banks[e] = out_bank[e][1] ? 4'b1100 : 4'b0011;
                default:    elem_banks[e] = 4'b1111;
            endcase
            for (int b = 0; b < 4; b++) begin
                unique case (out_size)
                    2'd0, 2'd1: low_word[e][b] = {out_word[e][2:1], 1'b0};
                    2'd2:       low_word[e][b] = {out_word[e][2], 1'(b), 1'b0};
                    default:    low_word[e][b] = {2'(b), 1'b0};
                endcase
            end
        end
    end

    // A 4-byte element names its sector word in the half it writes
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            for (int b = 0; b < 4; b++) begin
                if (!elem_banks[e][b]) begin
                    own_dest[e][16*b +: 16] = 16'h0000;
                end
                else if (out_size == 2'd0) begin
                    own_dest[e][16*b +: 16] = {1'b0,
                                               out_half[e] ? out_word[e] : 3'd0,
                                               out_half[e] ? 3'd0 : out_word[e],
                                               out_half[e], ~out_half[e], out_row[e]};
                end
                else begin
                    own_dest[e][16*b +: 16] = {1'b0, low_word[e][b] | 3'd1, low_word[e][b], 2'b11, out_row[e]};
                end
            end
        end
    end

    assign elem_valid = {out_second, 1'b1};

    // Two 4-byte elements of one bank word carry the merged word in both
    assign elem_dest[0] = own_dest[0] | (pair_shared ? own_dest[1] : 64'd0);
    assign elem_dest[1] = own_dest[1] | (pair_shared ? own_dest[0] : 64'd0);

    assign busy = read_active | ram_valid | index_valid | address_valid | pair_valid | alloc_held
                | preset_first_pending | preset_tail_pending | preset_valid | (|context_busy);

endmodule
