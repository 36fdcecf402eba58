// ============================================================================
// sge_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module sge_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic rst_n_out
);

    logic meta;
    logic release_n;

    // Release stages
    always_ff @(posedge clk) begin
        meta      <= async_rst_n;
        release_n <= meta & async_rst_n;
    end

    // The raw reset is ANDed in after the flops, because the kit has no scan flop with an
    // asynchronous clear. Assertion reaches the output at once, release waits two edges.
    assign rst_n_out = test_mode ? async_rst_n : (release_n & async_rst_n);

endmodule
