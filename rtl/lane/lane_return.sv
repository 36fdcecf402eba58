// ============================================================================
// lane_return.sv  Element extraction from a returned sector
// ============================================================================

module lane_return (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_enable,

    // Lane input flops, retire cycle
    input  logic                ret_valid,
    input  logic [255:0]        ret_data,

    // Retired slot, cycle after the retire
    input  logic                ret_accept,
    input  logic [3:0]          ret_banks,
    input  logic [63:0]         ret_dest,

    // Staging writes
    output logic [3:0]          write_enable,
    output logic [3:0][6:0]     write_row,
    output logic [3:0][6:0]     write_word_row,
    output logic [3:0][63:0]    write_data,
    output logic [3:0][63:0]    write_mask,
    output logic [3:0][1:0]     write_words
);

    // ========================================================================
    // Sector data delay
    // ========================================================================

    logic [255:0]               sector;

    // Four gates of 64 flops each, on the same enable. One gate for all 256
    // took two buffer levels, and its clock pin led its flops by about 100 ps.
    for (genvar s = 0; s < 4; s++) begin : g_sector_slice
        logic                   slice_clk;
        logic [63:0]            slice;

        sge_clock_gate u_sector_gate (
            .clk         (clk),
            .enable      (ret_valid),
            .scan_enable (scan_enable),
            .gated_clk   (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            slice <= ret_data[64*s +: 64];
        end

        assign sector[64*s +: 64] = slice;
    end

    // ========================================================================
    // Extraction
    // ========================================================================

    logic [3:0][15:0]           field;
    logic [3:0][31:0]           low_data;
    logic [3:0][31:0]           high_data;
    logic [3:0]                 bank_enable;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            field[b]       = ret_dest[16*b +: 16];
            low_data[b]    = sector[32*field[b][11:9] +: 32];
            high_data[b]   = sector[32*field[b][14:12] +: 32];
            bank_enable[b] = ret_accept & ret_banks[b];
        end
    end

    // ========================================================================
    // Staging write register
    // ========================================================================

    logic [3:0][1:0]            half_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 4'b0000;
        end
        else begin
            write_enable <= bank_enable;
        end
    end

    // Gated by where the flops sit, all on the same enable: each bank's data
    // halves by its pins, the row copies and half flags between the table and
    // the banks, the row word copies toward the staging logic. One gate for a
    // bank's 80 flops spanned the lane and took up to three buffer levels.
    for (genvar b = 0; b < 4; b++) begin : g_extract_bank
        logic                   low_clk;
        logic                   high_clk;
        logic [31:0]            low_word;
        logic [31:0]            high_word;

        sge_clock_gate u_low_gate (
            .clk         (clk),
            .enable      (ret_accept),
            .scan_enable (scan_enable),
            .gated_clk   (low_clk)
        );

        sge_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (ret_accept),
            .scan_enable (scan_enable),
            .gated_clk   (high_clk)
        );

        always_ff @(posedge low_clk) begin
            low_word <= low_data[b];
        end

        always_ff @(posedge high_clk) begin
            high_word <= high_data[b];
        end

        assign write_data[b] = {high_word, low_word};
    end

    logic                       row_clk;
    logic                       word_row_clk;

    sge_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (ret_accept),
        .scan_enable (scan_enable),
        .gated_clk   (row_clk)
    );

    sge_clock_gate u_word_row_gate (
        .clk         (clk),
        .enable      (ret_accept),
        .scan_enable (scan_enable),
        .gated_clk   (word_row_clk)
    );

    // The row goes twice: to the bank's address pins, and to the row word
    // decode in the logic, so that neither drives the wire to the other
    always_ff @(posedge row_clk) begin
        for (int b = 0; b < 4; b++) begin
            write_row[b]  <= field[b][6:0];
            half_valid[b] <= field[b][8:7];
        end
    end

    always_ff @(posedge word_row_clk) begin
        for (int b = 0; b < 4; b++) begin
            write_word_row[b] <= field[b][6:0];
        end
    end

    // Half masks and row word bits
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_mask[b]  = {{32{half_valid[b][1]}}, {32{half_valid[b][0]}}};
            write_words[b] = half_valid[b] & {2{write_enable[b]}};
        end
    end

endmodule
