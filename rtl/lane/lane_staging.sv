// ============================================================================
// lane_staging.sv  Staging banks and row completion bits
// ============================================================================

module lane_staging (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                check_rst_n,

    // Extracted words
    input  logic [3:0]          write_enable,
    input  logic [3:0][6:0]     write_row,
    input  logic [3:0][63:0]    write_data,
    input  logic [3:0][63:0]    write_mask,
    input  logic [3:0][1:0]     write_words,
    input  logic [3:0][6:0]     write_word_row,

    // Padding words
    input  logic                preset_valid,
    input  logic [6:0]          preset_row,
    input  logic [7:0]          preset_words,

    // Streamer
    input  logic                read_enable,
    input  logic [6:0]          read_row,
    output logic [255:0]        read_data,
    input  logic                clear_valid,
    input  logic [6:0]          clear_row,
    output logic [127:0]        row_complete
);

    localparam int ROWS = 128;

    // ========================================================================
    // Banks
    // ========================================================================

    for (genvar b = 0; b < 4; b++) begin : g_bank
        sge_ram_128x64 u_bank (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_row),
            .read_data     (read_data[64*b +: 64]),
            .write_enable  (write_enable[b]),
            .write_address (write_row[b]),
            .write_data    (write_data[b]),
            .write_mask    (write_mask[b])
        );
    end

    // ========================================================================
    // Written word bits
    // ========================================================================

    logic [ROWS-1:0][7:0]       row_words;
    logic [ROWS-1:0][7:0]       row_words_set;
    logic [ROWS-1:0]            row_clear;

    // Bank b marks words 2b and 2b+1 of its row
    always_comb begin
        for (int r = 0; r < ROWS; r++) begin
            row_words_set[r] = row_words[r];
            if (preset_valid && preset_row == 7'(r)) begin
                row_words_set[r] = row_words_set[r] | preset_words;
            end
            for (int b = 0; b < 4; b++) begin
                if (write_word_row[b] == 7'(r)) begin
                    row_words_set[r][2*b +: 2] = row_words_set[r][2*b +: 2] | write_words[b];
                end
            end
            row_clear[r] = clear_valid & (clear_row == 7'(r));
        end
    end

    // Clear wins, and is applied after the completion test so that the
    // streamer's row decode stays off that test
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_words    <= '0;
            row_complete <= '0;
        end
        else begin
            for (int r = 0; r < ROWS; r++) begin
                row_words[r]    <= row_clear[r] ? 8'h00 : row_words_set[r];
                row_complete[r] <= ~row_clear[r] & (&row_words_set[r]);
            end
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // A word is written once between clears, and both row copies agree
    for (genvar b = 0; b < 4; b++) begin : g_bank_check
        a_write_once: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
            write_enable[b] |-> (row_words[write_row[b]][2*b +: 2] & write_words[b]) == 2'b00);

        a_word_row: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
            write_enable[b] |-> write_word_row[b] == write_row[b]);
    end

endmodule
