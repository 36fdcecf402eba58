// ============================================================================
// sge_packer.sv  Lane request queues and transmit beat packing
// ============================================================================

module sge_packer (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 drain_active,

    // Lane requests
    input  logic [7:0]           req_valid,
    input  logic [7:0][6:0]      req_tag,
    input  logic [7:0][34:0]     req_sector,
    output logic [7:0]           req_credit,

    // Transmit register
    input  logic                 tx_free,
    input  logic                 tx_sent,
    input  logic [7:0]           tx_sent_valid,
    output logic                 tx_load,
    output logic [7:0]           tx_load_valid,
    output logic [7:0][6:0]      tx_load_tag,
    output logic [7:0][34:0]     tx_load_sector,

    // Statistics
    output logic [3:0]           sector_requests
);

    localparam int DEPTH = 4;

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
    // Request queues
    // ========================================================================

    logic [7:0]                  queue_full;
    logic [7:0]                  queue_ready;
    logic [7:0]                  pop;

    for (genvar k = 0; k < 8; k++) begin : g_lane

        logic [1:0]              write_pointer;
        logic [1:0]              read_pointer;
        logic [2:0]              count;
        logic [DEPTH-1:0][41:0]  entry;

        // Queue entries
        for (genvar i = 0; i < DEPTH; i++) begin : g_entry

            logic                entry_clk;
            logic                entry_write;
            logic [41:0]         request;

            assign entry_write = req_valid[k] & (write_pointer == 2'(i));

            sge_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_write),
                .scan_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                request <= {req_tag[k], req_sector[k]};
            end

            assign entry[i] = request;

        end

        // Pointers
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                write_pointer <= 2'd0;
                read_pointer  <= 2'd0;
                count         <= 3'd0;
            end
            else begin
                if (req_valid[k]) begin
                    write_pointer <= write_pointer + 2'd1;
                end
                if (pop[k]) begin
                    read_pointer <= read_pointer + 2'd1;
                end
                count <= count + 3'(req_valid[k]) - 3'(pop[k]);
            end
        end

        assign queue_ready[k]    = count != 3'd0;
        assign queue_full[k]     = count == 3'(DEPTH);
        assign tx_load_tag[k]    = entry[read_pointer][41:35];
        assign tx_load_sector[k] = entry[read_pointer][34:0];

        // A lane sends only against a credit, so a full queue never sees a push
        assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !(req_valid[k] && queue_full[k]));

    end

    // ========================================================================
    // Beat packing
    // ========================================================================

    // Every waiting head goes out in the next free beat, lane k in field k.
    // Nothing is sent during the drain.
    assign tx_load       = tx_free & (|queue_ready) & !drain_active;
    assign tx_load_valid = queue_ready;
    assign pop           = queue_ready & {8{tx_load}};

    // ========================================================================
    // Credits and request count
    // ========================================================================

    logic [3:0]                  sent_count;

    always_comb begin
        sent_count = 4'd0;
        for (int k = 0; k < 8; k++) begin
            sent_count = sent_count + 4'(tx_sent_valid[k]);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            req_credit      <= '0;
            sector_requests <= 4'd0;
        end
        else begin
            req_credit      <= pop;
            sector_requests <= tx_sent ? sent_count : 4'd0;
        end
    end

endmodule
