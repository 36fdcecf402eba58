// ============================================================================
// sge_lane.sv  Gather lane partition
// ============================================================================

module sge_lane #(
    parameter int SLOTS = 48
) (
    input  logic          core_clk,
    input  logic          core_rst_n,

    // Scan
    input  logic          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]    scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]    scan_out,

    // Configuration
    input  logic          cfg_issue_enable,

    // Descriptors and indices
    input  logic          idx_desc_valid,
    input  logic [39:0]   idx_desc_base,
    input  logic [1:0]    idx_desc_size,
    input  logic [8:0]    idx_desc_count,
    input  logic [7:0]    idx_desc_dest,
    input  logic [7:0]    idx_desc_id,
    input  logic          idx_valid,
    input  logic [63:0]   idx_data,
    output logic          idx_word_credit,
    output logic          idx_desc_credit,

    // Sector requests
    output logic          req_valid,
    output logic [6:0]    req_tag,
    output logic [34:0]   req_sector,
    input  logic          req_credit,

    // Returns
    input  logic          ret_valid,
    input  logic [6:0]    ret_tag,
    input  logic [255:0]  ret_data,
    input  logic          ret_retry_valid,
    input  logic [6:0]    ret_retry_tag,

    // Vectors
    output logic          out_avail,
    output logic [6:0]    out_beats,
    output logic [7:0]    out_due,
    input  logic          out_pull,
    output logic          out_valid,
    output logic [255:0]  out_data,
    output logic [31:0]   out_keep,
    output logic          out_last,
    output logic [7:0]    out_dest,
    output logic [7:0]    out_id,

    // Status
    output logic          stat_busy,
    output logic          stat_returned,
    output logic          stat_dropped,
    output logic          stat_reread,
    output logic          stat_retry
);

    // The chains are stitched after synthesis, which also connects scan_in
    assign scan_out = 4'b0000;

    // ========================================================================
    // Reset
    // ========================================================================

    // The synchronized reset is registered once more here, so its tree to the
    // lane's flops starts inside the partition. Assertion and release both
    // reach the lane one cycle after the port.
    logic                 reset_n;

    always_ff @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    // ========================================================================
    // Input flops
    // ========================================================================

    // Ingress and streamer capture their own ports
    logic                 issue_enable;
    logic                 credit_in;
    logic                 return_valid;
    logic [6:0]           return_tag;
    logic [255:0]         return_data;
    logic                 retry_valid;
    logic [6:0]           retry_tag;

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            issue_enable <= 1'b0;
            credit_in    <= 1'b0;
            return_valid <= 1'b0;
            retry_valid  <= 1'b0;
        end
        else begin
            issue_enable <= cfg_issue_enable;
            credit_in    <= req_credit;
            return_valid <= ret_valid;
            retry_valid  <= ret_retry_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        return_tag  <= ret_tag;
        return_data <= ret_data;
        retry_tag   <= ret_retry_tag;
    end

    // ========================================================================
    // Ingress and expansion
    // ========================================================================

    logic                 desc_valid;
    logic [39:0]          desc_base;
    logic [1:0]           desc_size;
    logic [8:0]           desc_count;
    logic [7:0]           desc_dest;
    logic [7:0]           desc_id;
    logic [6:0]           desc_start_word;
    logic                 desc_pop;
    logic                 word_ready;
    logic                 word_free;
    logic                 index_read_enable;
    logic [6:0]           index_read_address;
    logic [63:0]          index_read_data;
    logic                 ingress_busy;

    lane_ingress u_ingress (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .idx_desc_valid     (idx_desc_valid),
        .idx_desc_base      (idx_desc_base),
        .idx_desc_size      (idx_desc_size),
        .idx_desc_count     (idx_desc_count),
        .idx_desc_dest      (idx_desc_dest),
        .idx_desc_id        (idx_desc_id),
        .idx_valid          (idx_valid),
        .idx_data           (idx_data),
        .idx_word_credit    (idx_word_credit),
        .idx_desc_credit    (idx_desc_credit),
        .desc_valid         (desc_valid),
        .desc_base          (desc_base),
        .desc_size          (desc_size),
        .desc_count         (desc_count),
        .desc_dest          (desc_dest),
        .desc_id            (desc_id),
        .desc_start_word    (desc_start_word),
        .desc_pop           (desc_pop),
        .word_ready         (word_ready),
        .word_free          (word_free),
        .index_read_enable  (index_read_enable),
        .index_read_address (index_read_address),
        .index_read_data    (index_read_data),
        .busy               (ingress_busy)
    );

    logic                 alloc_valid;
    logic [7:0]           alloc_rows;
    logic [6:0]           alloc_beats;
    logic                 alloc_shift;
    logic [5:0]           alloc_last_bytes;
    logic [7:0]           alloc_dest;
    logic [7:0]           alloc_id;
    logic                 alloc_ready;
    logic [6:0]           alloc_row_start;
    logic [6:0]           open_rows;
    logic                 rows_short;
    logic                 ring_tight;
    logic [7:0]           rows_due;
    logic                 preset_valid;
    logic [6:0]           preset_row;
    logic [7:0]           preset_words;
    logic                 pair_valid;
    logic                 pair_ready;
    logic [1:0]           elem_valid;
    logic [1:0][34:0]     elem_sector;
    logic [1:0][3:0]      elem_banks;
    logic [1:0][63:0]     elem_dest;
    logic                 pair_shared;
    logic                 expand_busy;

    lane_expand u_expand (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .desc_valid         (desc_valid),
        .desc_base          (desc_base),
        .desc_size          (desc_size),
        .desc_count         (desc_count),
        .desc_dest          (desc_dest),
        .desc_id            (desc_id),
        .desc_start_word    (desc_start_word),
        .desc_pop           (desc_pop),
        .word_ready         (word_ready),
        .word_free          (word_free),
        .index_read_enable  (index_read_enable),
        .index_read_address (index_read_address),
        .index_read_data    (index_read_data),
        .alloc_valid        (alloc_valid),
        .alloc_rows         (alloc_rows),
        .alloc_beats        (alloc_beats),
        .alloc_shift        (alloc_shift),
        .alloc_last_bytes   (alloc_last_bytes),
        .alloc_dest         (alloc_dest),
        .alloc_id           (alloc_id),
        .alloc_ready        (alloc_ready),
        .alloc_row_start    (alloc_row_start),
        .open_rows          (open_rows),
        .rows_short         (rows_short),
        .rows_due           (rows_due),
        .preset_valid       (preset_valid),
        .preset_row         (preset_row),
        .preset_words       (preset_words),
        .pair_valid         (pair_valid),
        .pair_ready         (pair_ready),
        .elem_valid         (elem_valid),
        .elem_sector        (elem_sector),
        .elem_banks         (elem_banks),
        .elem_dest          (elem_dest),
        .pair_shared        (pair_shared),
        .busy               (expand_busy)
    );

    // ========================================================================
    // Sector table
    // ========================================================================

    logic                 retire_accept;
    logic [3:0]           retire_banks;
    logic [63:0]          retire_dest;
    logic                 request_valid;
    logic [6:0]           request_tag;
    logic [34:0]          request_sector;
    logic                 event_returned;
    logic                 event_dropped;
    logic                 event_reread;
    logic                 event_retry;

    lane_sector_table #(
        .SLOTS (SLOTS)
    ) u_table (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .check_rst_n     (core_rst_n),
        .scan_enable     (scan_en),
        .issue_enable    (issue_enable),
        .pair_valid      (pair_valid),
        .pair_ready      (pair_ready),
        .elem_valid      (elem_valid),
        .elem_sector     (elem_sector),
        .elem_banks      (elem_banks),
        .elem_dest       (elem_dest),
        .pair_shared     (pair_shared),
        .ret_valid       (return_valid),
        .ret_tag         (return_tag),
        .ret_retry_valid (retry_valid),
        .ret_retry_tag   (retry_tag),
        .ret_accept      (retire_accept),
        .ret_banks       (retire_banks),
        .ret_dest        (retire_dest),
        .req_valid       (request_valid),
        .req_tag         (request_tag),
        .req_sector      (request_sector),
        .req_credit      (credit_in),
        .stat_returned   (event_returned),
        .stat_dropped    (event_dropped),
        .stat_reread     (event_reread),
        .stat_retry      (event_retry)
    );

    // ========================================================================
    // Extraction and staging
    // ========================================================================

    logic [3:0]           write_enable;
    logic [3:0][6:0]      write_row;
    logic [3:0][63:0]     write_data;
    logic [3:0][63:0]     write_mask;
    logic [3:0][1:0]      write_words;
    logic [3:0][6:0]      write_word_row;

    lane_return u_return (
        .clk            (core_clk),
        .rst_n          (reset_n),
        .scan_enable    (scan_en),
        .ret_valid      (return_valid),
        .ret_data       (return_data),
        .ret_accept     (retire_accept),
        .ret_banks      (retire_banks),
        .ret_dest       (retire_dest),
        .write_enable   (write_enable),
        .write_row      (write_row),
        .write_data     (write_data),
        .write_mask     (write_mask),
        .write_words    (write_words),
        .write_word_row (write_word_row)
    );

    logic                 read_enable;
    logic [6:0]           read_row;
    logic [255:0]         read_data;
    logic                 clear_valid;
    logic [6:0]           clear_row;
    logic [127:0]         row_complete;

    lane_staging u_staging (
        .clk            (core_clk),
        .rst_n          (reset_n),
        .check_rst_n    (core_rst_n),
        .write_enable   (write_enable),
        .write_row      (write_row),
        .write_data     (write_data),
        .write_mask     (write_mask),
        .write_words    (write_words),
        .write_word_row (write_word_row),
        .preset_valid   (preset_valid),
        .preset_row     (preset_row),
        .preset_words   (preset_words),
        .read_enable    (read_enable),
        .read_row       (read_row),
        .read_data      (read_data),
        .clear_valid    (clear_valid),
        .clear_row      (clear_row),
        .row_complete   (row_complete)
    );

    // ========================================================================
    // Streamer
    // ========================================================================

    logic                 streamer_busy;

    lane_streamer u_streamer (
        .clk              (core_clk),
        .rst_n            (reset_n),
        .check_rst_n      (core_rst_n),
        .out_pull         (out_pull),
        .out_avail        (out_avail),
        .out_beats        (out_beats),
        .out_valid        (out_valid),
        .out_data         (out_data),
        .out_keep         (out_keep),
        .out_last         (out_last),
        .out_dest         (out_dest),
        .out_id           (out_id),
        .alloc_valid      (alloc_valid),
        .alloc_rows       (alloc_rows),
        .alloc_beats      (alloc_beats),
        .alloc_shift      (alloc_shift),
        .alloc_last_bytes (alloc_last_bytes),
        .alloc_dest       (alloc_dest),
        .alloc_id         (alloc_id),
        .alloc_ready      (alloc_ready),
        .alloc_row_start  (alloc_row_start),
        .open_rows        (open_rows),
        .rows_short       (rows_short),
        .ring_tight       (ring_tight),
        .row_complete     (row_complete),
        .read_enable      (read_enable),
        .read_row         (read_row),
        .read_data        (read_data),
        .clear_valid      (clear_valid),
        .clear_row        (clear_row),
        .busy             (streamer_busy)
    );

    // ========================================================================
    // Output flops
    // ========================================================================

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            req_valid     <= 1'b0;
            out_due       <= 8'hff;
            stat_busy     <= 1'b0;
            stat_returned <= 1'b0;
            stat_dropped  <= 1'b0;
            stat_reread   <= 1'b0;
            stat_retry    <= 1'b0;
        end
        else begin
            req_valid     <= request_valid;
            out_due       <= ring_tight ? rows_due : 8'hff;
            stat_busy     <= ingress_busy | expand_busy | streamer_busy;
            stat_returned <= event_returned;
            stat_dropped  <= event_dropped;
            stat_reread   <= event_reread;
            stat_retry    <= event_retry;
        end
    end

    always_ff @(posedge core_clk) begin
        req_tag    <= request_tag;
        req_sector <= request_sector;
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // An accepted sector at the pins in cycle c is latched into staging at
    // the end of cycle c + 3. A reset in those cycles drops it, so the check
    // also needs reset_n high in each of them.
    a_return_latency: assert property (@(posedge core_clk) disable iff (!reset_n || !core_rst_n)
        $past(ret_valid, 3) && $past(event_returned, 2)
        && $past(reset_n, 3) && $past(reset_n, 2) && $past(reset_n, 1) |-> write_enable != 4'b0000);

    a_staging_write_source: assert property (@(posedge core_clk) disable iff (!reset_n || !core_rst_n)
        write_enable != 4'b0000 |-> $past(ret_valid, 3) && $past(event_returned, 2));

endmodule
