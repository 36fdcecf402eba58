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

    // One gate for each bank's 80 flops, all on the same enable. The row
    // goes twice: to the bank's address pins, and to the row word decode in
    // the logic, so that neither drives the wire to the other.
    for (genvar b = 0; b < 4; b++) begin : g_extract_bank
        logic                   bank_clk;
        logic [6:0]             bank_row;
        logic [6:0]             bank_word_row;
        logic [63:0]            bank_data;
        logic [1:0]             bank_half_valid;

        sge_clock_gate u_extract_gate (
            .clk         (clk),
            .enable      (ret_accept),
            .scan_enable (scan_enable),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            bank_row        <= field[b][6:0];
            bank_word_row   <= field[b][6:0];
            bank_data       <= {high_data[b], low_data[b]};
            bank_half_valid <= field[b][8:7];
        end

        assign write_row[b]      = bank_row;
        assign write_word_row[b] = bank_word_row;
        assign write_data[b]     = bank_data;
        assign half_valid[b]     = bank_half_valid;
    end

    // Half masks and row word bits
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_mask[b]  = {{32{half_valid[b][1]}}, {32{half_valid[b][0]}}};
            write_words[b] = half_valid[b] & {2{write_enable[b]}};
        end
    end

endmodule
