// ============================================================================
// lane_streamer.sv  In-order vector output from the staging ring
// ============================================================================

module lane_streamer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         check_rst_n,

    // Lane ports
    input  logic         out_pull,
    output logic         out_avail,
    output logic [6:0]   out_beats,
    output logic         out_valid,
    output logic [255:0] out_data,
    output logic [31:0]  out_keep,
    output logic         out_last,
    output logic [7:0]   out_dest,
    output logic [7:0]   out_id,

    // Vector allocation
    input  logic         alloc_valid,
    input  logic [7:0]   alloc_rows,
    input  logic [6:0]   alloc_beats,
    input  logic         alloc_shift,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [5:0]   alloc_last_bytes,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [7:0]   alloc_dest,
    input  logic [7:0]   alloc_id,
    output logic         alloc_ready,
    output logic [6:0]   alloc_row_start,
    output logic [6:0]   open_rows,
    output logic         rows_short,
    output logic         ring_tight,

    // Staging
    input  logic [127:0] row_complete,
    output logic         read_enable,
    output logic [6:0]   read_row,
    input  logic [255:0] read_data,
    output logic         clear_valid,
    output logic [6:0]   clear_row,

    output logic         busy
);

    // ========================================================================
    // Vector queue
    // ========================================================================

    // Byte counts of the last beat are whole words, so bits 1:0 are not kept
    logic [6:0]  queue_beats      [16];
    logic        queue_shift      [16];
    logic [5:2]  queue_last_bytes [16];
    logic [7:0]  queue_dest       [16];
    logic [7:0]  queue_id         [16];

    // Written, complete and announced pointers, with a wrap bit
    logic [4:0]  queue_write;
    logic [4:0]  queue_complete;
    logic [4:0]  queue_announce;
    logic [4:0]  queue_next;
    logic        queue_full;
    logic        alloc_take;

    assign queue_next  = queue_announce + 5'd1;
    assign queue_full  = (queue_write[3:0] == queue_announce[3:0]) & (queue_write[4] != queue_announce[4]);

    always_ff @(posedge clk) begin
        if (alloc_take) begin
            queue_beats[queue_write[3:0]]      <= alloc_beats;
            queue_shift[queue_write[3:0]]      <= alloc_shift;
            queue_last_bytes[queue_write[3:0]] <= alloc_last_bytes[5:2];
            queue_dest[queue_write[3:0]]       <= alloc_dest;
            queue_id[queue_write[3:0]]         <= alloc_id;
        end
    end

    // ========================================================================
    // Staging ring
    // ========================================================================

    logic        [6:0]  ring_head;
    logic signed [8:0]  free_rows;
    logic signed [8:0]  free_taken;
    logic        [8:0]  free_freed;
    logic        [8:0]  ring_span;
    logic        [6:0]  open_taken;
    logic               row_freed;
    logic               mark_valid;
    logic        [6:0]  mark_row;
    logic        [6:0]  mark_rows;
    logic        [7:0]  pending_rows;

    // A vector is allocated once one row is free, and its rows behind the
    // free ones are those of complete vectors still leaving. The count of
    // free rows then goes negative, the vector's elements wait for their
    // rows, and no allocation follows until the count is positive again.
    // The span test keeps the new vector off rows that are not yet complete.
    assign free_taken      = free_rows - 9'(alloc_rows) + 9'(row_freed);
    assign free_freed      = 9'(free_rows) + 9'(row_freed);
    assign ring_span       = 9'(alloc_rows) + 9'(pending_rows);
    assign open_taken      = (free_freed < 9'(alloc_rows)) ? free_freed[6:0] : alloc_rows[6:0];
    assign alloc_ready     = ~queue_full & (free_rows > 9'sd0) & (ring_span <= 9'd128);
    assign alloc_row_start = ring_head;
    assign alloc_take      = alloc_valid & alloc_ready;

    // Rows of the newest vector free to be written
    assign rows_short = free_rows[8];
    assign ring_tight = free_rows < 9'sd64;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 5'd0;
            ring_head   <= 7'd0;
            free_rows   <= 9'sd128;
            open_rows   <= 7'd0;
            mark_valid  <= 1'b0;
        end
        else begin
            if (alloc_take) begin
                queue_write <= queue_write + 5'd1;
                ring_head   <= ring_head + alloc_rows[6:0];
            end
            free_rows <= alloc_take ? free_taken : free_rows + 9'(row_freed);
            if (alloc_take) begin
                open_rows <= open_taken;
            end
            else if (rows_short && row_freed) begin
                open_rows <= open_rows + 7'd1;
            end
            mark_valid <= alloc_take;
        end
    end

    // Loaded while the allocation waits, so the last load is the take
    always_ff @(posedge clk) begin
        if (alloc_valid) begin
            mark_row  <= ring_head + alloc_rows[6:0] - 7'd1;
            mark_rows <= open_taken;
        end
    end

    // ========================================================================
    // Ready pointer
    // ========================================================================

    // One-hot ready pointer over the ring, advanced by up to two complete
    // rows a cycle; the last row of every vector is marked at allocation.
    // Pending rows are allocated, free and not yet passed, so the pointer
    // stops at the first row that an older vector still holds.
    logic [127:0] scan_position;
    logic [127:0] scan_second;
    logic [127:0] last_rows;
    logic [7:0]   pending_marked;
    logic         scan_first_done;
    logic         scan_second_done;
    logic         first_ends;
    logic         second_ends;
    logic [1:0]   vectors_done;

    assign scan_second = {scan_position[126:0], scan_position[127]};

    assign scan_first_done  = (|(scan_position & row_complete)) & (pending_rows != 8'd0);
    assign scan_second_done = scan_first_done & (|(scan_second & row_complete)) & (pending_rows >= 8'd2);
    assign first_ends       = |(scan_position & last_rows);
    assign second_ends      = |(scan_second & last_rows);
    assign vectors_done     = 2'(scan_first_done & first_ends) + 2'(scan_second_done & second_ends);
    assign pending_marked   = pending_rows + (mark_valid ? {1'b0, mark_rows} : 8'd0) + 8'(rows_short & row_freed);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_position  <= 128'd1;
            last_rows      <= 128'd0;
            pending_rows   <= 8'd0;
            queue_complete <= 5'd0;
        end
        else begin
            if (scan_second_done) begin
                scan_position <= {scan_position[125:0], scan_position[127:126]};
            end
            else if (scan_first_done) begin
                scan_position <= scan_second;
            end
            last_rows <= (last_rows
                          & ~(scan_first_done ? scan_position : 128'd0)
                          & ~(scan_second_done ? scan_second : 128'd0))
                       | (mark_valid ? (128'd1 << mark_row) : 128'd0);
            if (scan_second_done) begin
                pending_rows <= pending_marked - 8'd2;
            end
            else if (scan_first_done) begin
                pending_rows <= pending_marked - 8'd1;
            end
            else begin
                pending_rows <= pending_marked;
            end
            queue_complete <= queue_complete + 5'(vectors_done);
        end
    end

    // ========================================================================
    // Head entries
    // ========================================================================

    // Copies of the announced entry and the one after it, loaded with the
    // pointer that the edge leaves and with the write of the same edge, so
    // they always equal the queue at those pointers. The pull logic then
    // starts at flops rather than at a read of the queue.
    logic        pull;
    logic        first_pull;
    logic [3:0]  head_index;
    logic [3:0]  follow_index;
    logic        head_written;
    logic        follow_written;

    logic [6:0]  head_beats;
    logic        head_shift;
    logic [5:2]  head_last_bytes;
    logic [6:0]  follow_beats;
    logic        follow_shift;

    assign head_index     = first_pull ? queue_next[3:0] : queue_announce[3:0];
    assign follow_index   = first_pull ? queue_announce[3:0] + 4'd2 : queue_next[3:0];
    assign head_written   = alloc_take & (queue_write[3:0] == head_index);
    assign follow_written = alloc_take & (queue_write[3:0] == follow_index);

    always_ff @(posedge clk) begin
        head_beats      <= head_written ? alloc_beats : queue_beats[head_index];
        head_shift      <= head_written ? alloc_shift : queue_shift[head_index];
        head_last_bytes <= head_written ? alloc_last_bytes[5:2] : queue_last_bytes[head_index];
        follow_beats    <= follow_written ? alloc_beats : queue_beats[follow_index];
        follow_shift    <= follow_written ? alloc_shift : queue_shift[follow_index];
    end

    // ========================================================================
    // Beat sequencer
    // ========================================================================

    logic        beat_last;
    logic        beat_shift;
    logic [5:2]  beat_last_bytes;
    logic        beat_read;
    logic        preloaded;
    logic        preload;
    logic        head_complete;
    logic        next_complete;
    logic        head_ready;
    logic        next_ready;

    logic [6:0]  emit_left;
    logic        emit_shift;
    logic [5:2]  emit_last_bytes;
    logic [7:0]  emit_dest;
    logic [7:0]  emit_id;
    logic [6:0]  emit_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pull <= 1'b0;
        end
        else begin
            pull <= out_pull;
        end
    end

    assign first_pull    = pull & (emit_left == 7'd0);
    assign head_complete = queue_announce != queue_complete;
    assign next_complete = queue_next != queue_complete;
    assign head_ready    = head_complete & (~head_shift | preloaded | preload);
    assign next_ready    = next_complete & ~follow_shift;

    // A shifted vector reads its first row ahead, once the previous vector
    // has issued its last read
    assign preload = ~pull & (emit_left == 7'd0) & head_complete & head_shift & ~preloaded;

    always_comb begin
        if (first_pull) begin
            beat_last       = head_beats == 7'd1;
            beat_shift      = head_shift;
            beat_last_bytes = head_last_bytes;
        end
        else begin
            beat_last       = emit_left == 7'd1;
            beat_shift      = emit_shift;
            beat_last_bytes = emit_last_bytes;
        end
    end

    // The last beat of a shifted vector needs no new row when its bytes fit
    // in bytes 4 to 31 of the row already read
    assign beat_read = ~beat_shift | ~beat_last | (beat_last_bytes == 4'd8);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_announce <= 5'd0;
            emit_left      <= 7'd0;
            emit_row       <= 7'd0;
            preloaded      <= 1'b0;
            out_avail      <= 1'b0;
            out_beats      <= 7'd0;
        end
        else begin
            if (first_pull) begin
                queue_announce <= queue_next;
                emit_left      <= head_beats - 7'd1;
                preloaded      <= 1'b0;
            end
            else if (pull) begin
                emit_left <= emit_left - 7'd1;
            end
            else if (preload) begin
                preloaded <= 1'b1;
            end
            if ((pull && beat_read) || preload) begin
                emit_row <= emit_row + 7'd1;
            end

            // The complete pointer is the one before this cycle's scan, which
            // only delays a vector
            if (first_pull) begin
                out_avail <= next_ready;
                out_beats <= next_ready ? follow_beats : 7'd0;
            end
            else begin
                out_avail <= head_ready;
                out_beats <= head_ready ? head_beats : 7'd0;
            end
        end
    end

    // Fields of the vector in flight, read again at the beat assembly
    always_ff @(posedge clk) begin
        if (first_pull) begin
            emit_shift      <= head_shift;
            emit_last_bytes <= head_last_bytes;
            emit_dest       <= queue_dest[queue_announce[3:0]];
            emit_id         <= queue_id[queue_announce[3:0]];
        end
    end

    // ========================================================================
    // Row read
    // ========================================================================

    logic        request_read;
    logic        request_beat;
    logic        request_last;
    logic        request_shift;
    logic [6:0]  request_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_read <= 1'b0;
            request_beat <= 1'b0;
        end
        else begin
            request_read <= (pull & beat_read) | preload;
            request_beat <= pull;
        end
    end

    always_ff @(posedge clk) begin
        request_row   <= emit_row;
        request_last  <= beat_last;
        request_shift <= beat_shift;
    end

    // A row is cleared when it is read, and freed one cycle later so that
    // row_complete has settled before the row can be allocated again
    assign read_enable = request_read;
    assign read_row    = request_row;
    assign clear_valid = request_read;
    assign clear_row   = request_row;

    // ========================================================================
    // Beat assembly
    // ========================================================================

    // The emit fields load at the same pulls as a request stage copy would,
    // so they equal it and the data stage takes them directly
    logic         data_read;
    logic         data_beat;
    logic         data_last;
    logic         data_shift;
    logic [5:2]   data_last_bytes;
    logic [7:0]   data_dest;
    logic [7:0]   data_id;
    logic [223:0] held_row;
    logic [7:0]   beat_keep;
    logic [255:0] beat_aligned;
    logic [255:0] beat_data;
    logic [7:0]   keep_words;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_read <= 1'b0;
            data_beat <= 1'b0;
        end
        else begin
            data_read <= request_read;
            data_beat <= request_beat;
        end
    end

    assign row_freed = data_read;

    always_ff @(posedge clk) begin
        data_last       <= request_last;
        data_shift      <= request_shift;
        data_last_bytes <= emit_last_bytes;
        data_dest       <= emit_dest;
        data_id         <= emit_id;
    end

    // Bytes 4 to 31 of the last row read
    always_ff @(posedge clk) begin
        if (data_read) begin
            held_row <= read_data[255:32];
        end
    end

    // Keep by 4-byte word
    always_comb begin
        for (int w = 0; w < 8; w++) begin
            beat_keep[w] = ~data_last | (4'(w) < data_last_bytes);
        end
    end

    // Unkept bytes are driven as zero
    always_comb begin
        beat_aligned = data_shift ? {read_data[31:0], held_row} : read_data;
        for (int w = 0; w < 8; w++) begin
            beat_data[32*w +: 32] = beat_aligned[32*w +: 32] & {32{beat_keep[w]}};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last  <= 1'b0;
        end
        else begin
            out_valid <= data_beat;
            out_last  <= data_beat & data_last;
        end
    end

    always_ff @(posedge clk) begin
        out_data   <= beat_data;
        keep_words <= beat_keep;
        out_dest   <= data_dest;
        out_id     <= data_id;
    end

    // Each keep flop drives the four bits of its word
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            out_keep[i] = keep_words[i / 4];
        end
    end

    assign busy = (queue_write != queue_announce) | (emit_left != 7'd0) | pull | request_read
                | request_beat | data_beat | out_valid;

    // ========================================================================
    // Assertions
    // ========================================================================

    // A reset in the four cycles after a pull cancels it at both ends of the
    // port, so only a pull with the reset high throughout is checked
    pull_latency: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        $past(out_pull, 4) && $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1) |-> out_valid);

endmodule
