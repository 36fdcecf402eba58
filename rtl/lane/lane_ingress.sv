// ============================================================================
// lane_ingress.sv  Descriptor queue, index buffer and ingress credits
// ============================================================================

module lane_ingress (
    input  logic        clk,
    input  logic        rst_n,

    // Lane ports
    input  logic        idx_desc_valid,
    input  logic [39:0] idx_desc_base,
    input  logic [1:0]  idx_desc_size,
    input  logic [8:0]  idx_desc_count,
    input  logic [7:0]  idx_desc_dest,
    input  logic [7:0]  idx_desc_id,
    input  logic        idx_valid,
    input  logic [63:0] idx_data,
    output logic        idx_word_credit,
    output logic        idx_desc_credit,

    // Descriptor queue head
    output logic        desc_valid,
    output logic [39:0] desc_base,
    output logic [1:0]  desc_size,
    output logic [8:0]  desc_count,
    output logic [7:0]  desc_dest,
    output logic [7:0]  desc_id,
    output logic [6:0]  desc_start_word,
    input  logic        desc_pop,

    // Index buffer read port
    output logic        word_ready,
    input  logic        word_free,
    input  logic        index_read_enable,
    input  logic [6:0]  index_read_address,
    output logic [63:0] index_read_data,

    output logic        busy
);

    // ========================================================================
    // Input flops
    // ========================================================================

    logic        in_desc_valid;
    logic [39:0] in_desc_base;
    logic [1:0]  in_desc_size;
    logic [8:0]  in_desc_count;
    logic [7:0]  in_desc_dest;
    logic [7:0]  in_desc_id;
    logic        in_word_valid;
    logic [63:0] in_word_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_desc_valid <= 1'b0;
            in_word_valid <= 1'b0;
        end
        else begin
            in_desc_valid <= idx_desc_valid;
            in_word_valid <= idx_valid;
        end
    end

    always_ff @(posedge clk) begin
        in_desc_base  <= idx_desc_base;
        in_desc_size  <= idx_desc_size;
        in_desc_count <= idx_desc_count;
        in_desc_dest  <= idx_desc_dest;
        in_desc_id    <= idx_desc_id;
        in_word_data  <= idx_data;
    end

    // ========================================================================
    // Descriptor queue
    // ========================================================================

    logic [39:0] queue_base       [4];
    logic [1:0]  queue_size       [4];
    logic [8:0]  queue_count      [4];
    logic [7:0]  queue_dest       [4];
    logic [7:0]  queue_id         [4];
    logic [6:0]  queue_start_word [4];
    logic [2:0]  queue_write;
    logic [2:0]  queue_read;
    logic [6:0]  next_start_word;
    logic [6:0]  desc_words;

    // Words of a descriptor, 1 to 128; 128 wraps to 0 in the 7-bit ring
    assign desc_words = 7'((10'(in_desc_count) + 10'd1) >> 1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write     <= 3'd0;
            queue_read      <= 3'd0;
            next_start_word <= 7'd0;
        end
        else begin
            if (in_desc_valid) begin
                queue_write     <= queue_write + 3'd1;
                next_start_word <= next_start_word + desc_words;
            end
            if (desc_pop) begin
                queue_read <= queue_read + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_desc_valid) begin
            queue_base[queue_write[1:0]]       <= in_desc_base;
            queue_size[queue_write[1:0]]       <= in_desc_size;
            queue_count[queue_write[1:0]]      <= in_desc_count;
            queue_dest[queue_write[1:0]]       <= in_desc_dest;
            queue_id[queue_write[1:0]]         <= in_desc_id;
            queue_start_word[queue_write[1:0]] <= next_start_word;
        end
    end

    assign desc_valid      = queue_write != queue_read;
    assign desc_base       = queue_base[queue_read[1:0]];
    assign desc_size       = queue_size[queue_read[1:0]];
    assign desc_count      = queue_count[queue_read[1:0]];
    assign desc_dest       = queue_dest[queue_read[1:0]];
    assign desc_id         = queue_id[queue_read[1:0]];
    assign desc_start_word = queue_start_word[queue_read[1:0]];

    // ========================================================================
    // Index buffer
    // ========================================================================

    logic [6:0]  write_word;
    logic [7:0]  stored_words;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_word   <= 7'd0;
            stored_words <= 8'd0;
        end
        else begin
            if (in_word_valid) begin
                write_word <= write_word + 7'd1;
            end
            stored_words <= stored_words + 8'(in_word_valid) - 8'(word_free);
        end
    end

    assign word_ready = stored_words != 8'd0;

    sge_ram_128x64 u_index_buffer (
        .clk           (clk),
        .read_enable   (index_read_enable),
        .read_address  (index_read_address),
        .read_data     (index_read_data),
        .write_enable  (in_word_valid),
        .write_address (write_word),
        .write_data    (in_word_data),
        .write_mask    ({64{1'b1}})
    );

    // ========================================================================
    // Credits
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idx_word_credit <= 1'b0;
            idx_desc_credit <= 1'b0;
        end
        else begin
            idx_word_credit <= word_free;
            idx_desc_credit <= desc_pop;
        end
    end

    assign busy = in_desc_valid | in_word_valid | desc_valid | word_ready;

endmodule
