// ============================================================================
// sge_merger.sv  Whole-vector pull from the lanes onto m_axis
// ============================================================================

module sge_merger (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // Lane outputs
    input  logic [7:0]           out_avail,
    input  logic [7:0][6:0]      out_beats,
    input  logic [7:0][7:0]      out_due,
    output logic [7:0]           out_pull,
    input  logic [7:0]           out_valid,
    input  logic [7:0][255:0]    out_data,
    input  logic [7:0][31:0]     out_keep,
    input  logic [7:0]           out_last,
    input  logic [7:0][7:0]      out_dest,
    input  logic [7:0][7:0]      out_id,

    // Rejection records
    input  logic                 reject_valid,
    input  logic [7:0]           reject_dest,
    input  logic [7:0]           reject_id,
    output logic                 reject_pop,

    // Vector stream
    output logic                 m_axis_tvalid,
    input  logic                 m_axis_tready,
    output logic [255:0]         m_axis_tdata,
    output logic [31:0]          m_axis_tkeep,
    output logic                 m_axis_tlast,
    output logic [7:0]           m_axis_tdest,
    output logic [7:0]           m_axis_tid,
    output logic                 m_axis_tuser,

    // Statistics
    output logic                 vector_sent
);

    // A pull in cycle t lands in the FIFO at the end of cycle t+4 and leaves
    // the output register at the end of t+6 at the earliest, so its credit is
    // back for the choice in t+7. Eight credits, seven FIFO entries and the
    // output register keep one beat a cycle flowing.
    localparam int DEPTH    = 7;
    localparam int CREDITS  = 8;
    localparam int LATENCY  = 4;

    // FIFO entry: data, top byte of tkeep, tlast, tdest, tid, tuser
    localparam int BYTES    = 256;
    localparam int LAST     = 261;
    localparam int DEST     = 262;
    localparam int ID       = 270;
    localparam int USER     = 278;
    localparam int WIDTH    = 279;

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
    // Lane announcements
    // ========================================================================

    logic [7:0]                  avail;
    logic [7:0][6:0]             beats_less;
    logic [7:0]                  single;
    logic [7:0][2:0]             blind;

    logic [7:0][7:0]             due;

    // Registered at the merger, because the far lanes sit about 250 um away
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            avail <= '0;
            due   <= '1;
        end
        else begin
            avail <= out_avail;
            due   <= out_due;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            beats_less[k] <= out_beats[k] - 7'd1;
            single[k]     <= out_beats[k] == 7'd1;
        end
    end

    // ========================================================================
    // Source choice
    // ========================================================================

    logic [6:0]                  remaining;
    logic [7:0]                  source;
    logic [3:0]                  credits;
    logic                        reject_busy;
    logic                        credit_ok;
    logic                        continuing;
    logic                        decide;
    logic [8:0]                  request;
    logic                        any_request;
    logic [8:0][8:0]             ahead;
    logic [8:0]                  choice;
    logic [8:0]                  grant;
    logic [6:0]                  choice_beats_less;
    logic                        choice_last;
    logic                        issue_continue;
    logic                        issue;
    logic [7:0]                  pull_next;
    logic                        last_next;
    logic [6:0]                  remaining_next;
    logic                        fifo_pop;
    logic                        beat_sent;

    assign credit_ok      = credits != 4'd0;
    assign continuing     = remaining != 7'd0;
    assign issue_continue = continuing & credit_ok;
    assign decide         = !continuing & credit_ok;

    // A lane stays out for three cycles after its first pull, until its
    // announcement of the next vector has reached the merger's register. The
    // wait is a shift register of ones, so the test is one bit.
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            request[k] = avail[k] & !blind[k][0];
        end
        request[8] = reject_valid & !reject_busy;
    end

    assign any_request = |request;

    // Sources are served oldest first. One bit per pair of sources tells
    // which asked first. A source that does not ask is moved behind every
    // other source each cycle, so it is the youngest when it asks, and
    // sources that ask in the same cycle stand in index order.
    for (genvar i = 0; i < 9; i++) begin : g_order

        assign ahead[i][i] = 1'b1;

        for (genvar j = i + 1; j < 9; j++) begin : g_pair

            logic                first;

            always_ff @(posedge clk) begin
                if (!reset_n) begin
                    first <= 1'b1;
                end
                else begin
                    first <= !request[j] | (request[i] & first);
                end
            end

            assign ahead[i][j] = first;
            assign ahead[j][i] = !first;

        end

    end

    // Lanes whose staging is nearly full announce how many index words they
    // can still expand before their next allocation waits for the rows of
    // the vector they offer. Among the lanes that ask, those with the
    // fewest words left are served first, and a rejection stands with them.
    logic [7:0]                  due_asking;
    logic [7:0]                  due_first;
    logic [8:0]                  pool;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            due_asking[k] = request[k] & (due[k] != 8'hff);
        end
        for (int k = 0; k < 8; k++) begin
            due_first[k] = due_asking[k];
            for (int j = 0; j < 8; j++) begin
                if (due_asking[j] && due[j] < due[k]) begin
                    due_first[k] = 1'b0;
                end
            end
        end
    end

    assign pool = (|due_asking) ? {request[8], due_first} : request;

    // The oldest source of the pool is ahead of every other one in it. The
    // choice comes from registers alone, and the decision only gates it.
    always_comb begin
        for (int i = 0; i < 9; i++) begin
            choice[i] = pool[i] & (&(ahead[i] | ~pool));
        end
    end

    assign grant = choice & {9{decide}};

    always_comb begin
        choice_beats_less = 7'd0;
        for (int k = 0; k < 8; k++) begin
            choice_beats_less = choice_beats_less | (beats_less[k] & {7{choice[k]}});
        end
    end

    // Any request gives a choice, so the issue skips the age compare
    assign choice_last = (|(single & choice[7:0])) | choice[8];
    assign issue       = credit_ok & (continuing | any_request);
    assign pull_next   = issue_continue ? source : grant[7:0];

    // The late issue and tready only pick among sums made from the register
    logic [3:0]                  credits_next;

    always_comb begin
        case ({issue, beat_sent})
            2'b10:   credits_next = credits - 4'd1;
            2'b01:   credits_next = credits + 4'd1;
            default: credits_next = credits;
        endcase
    end

    // A rejection is a single slot and leaves remaining at zero
    always_comb begin
        if (continuing) begin
            last_next      = remaining == 7'd1;
            remaining_next = remaining - 7'(credit_ok);
        end
        else begin
            last_next      = choice_last;
            remaining_next = choice_beats_less & {7{credit_ok}};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            remaining   <= 7'd0;
            source      <= '0;
            credits     <= 4'(CREDITS);
            reject_busy <= 1'b0;
            blind       <= '0;
        end
        else begin
            remaining <= remaining_next;
            if (|grant[7:0]) begin
                source <= grant[7:0];
            end
            credits <= credits_next;
            if (grant[8]) begin
                reject_busy <= 1'b1;
            end
            else if (reject_pop) begin
                reject_busy <= 1'b0;
            end
            for (int k = 0; k < 8; k++) begin
                if (grant[k]) begin
                    blind[k] <= 3'b111;
                end
                else begin
                    blind[k] <= blind[k] >> 1;
                end
            end
        end
    end

    // ========================================================================
    // Slot pipeline
    // ========================================================================

    // Stage 0 drives the pull pins. A rejection beat takes the same path
    // length as a lane beat, so the FIFO is written in issue order.
    logic [LATENCY:0][7:0]       slot_lane;
    logic [LATENCY:0]            slot_reject;
    logic [LATENCY:0]            slot_last;
    logic                        reject_fields;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_lane   <= '0;
            slot_reject <= '0;
        end
        else begin
            slot_lane[0]   <= pull_next;
            slot_reject[0] <= grant[8];
            for (int s = 1; s <= LATENCY; s++) begin
                slot_lane[s]   <= slot_lane[s-1];
                slot_reject[s] <= slot_reject[s-1];
            end
        end
    end

    // A copy of the last rejection stage drives the field muxes, away from
    // the FIFO write control
    always_ff @(posedge clk) begin
        slot_last[0]  <= last_next;
        reject_fields <= slot_reject[LATENCY-1];
        for (int s = 1; s <= LATENCY; s++) begin
            slot_last[s] <= slot_last[s-1];
        end
    end

    assign out_pull   = slot_lane[0];
    assign reject_pop = slot_reject[LATENCY];

    // ========================================================================
    // Arriving beat
    // ========================================================================

    logic                        fifo_write;
    logic [7:0]                  arrive_lane;
    logic [255:0]                arrive_data;
    logic [31:0]                 arrive_keep;
    logic [4:0]                  arrive_bytes;
    logic [7:0]                  arrive_dest;
    logic [7:0]                  arrive_id;
    logic [WIDTH-1:0]            arrive_entry;

    assign arrive_lane = slot_lane[LATENCY];
    assign fifo_write  = (|arrive_lane) | slot_reject[LATENCY];

    always_comb begin
        arrive_data = '0;
        arrive_keep = '0;
        arrive_dest = '0;
        arrive_id   = '0;
        for (int k = 0; k < 8; k++) begin
            arrive_data = arrive_data | (out_data[k] & {256{arrive_lane[k]}});
            arrive_keep = arrive_keep | (out_keep[k] & {32{arrive_lane[k]}});
            arrive_dest = arrive_dest | (out_dest[k] & {8{arrive_lane[k]}});
            arrive_id   = arrive_id | (out_id[k] & {8{arrive_lane[k]}});
        end
        if (reject_fields) begin
            arrive_dest = reject_dest;
            arrive_id   = reject_id;
        end
    end

    // tkeep always marks the low bytes, so it is kept as the index of its
    // highest byte, found from the one byte where the marks end
    logic [31:0]                 keep_end;

    always_comb begin
        for (int b = 0; b < 32; b++) begin
            keep_end[b] = arrive_keep[b] & ((b == 31) || !arrive_keep[(b + 1) % 32]);
        end
        for (int i = 0; i < 5; i++) begin
            arrive_bytes[i] = reject_fields;
            for (int b = 0; b < 32; b++) begin
                if (b[i]) begin
                    arrive_bytes[i] = arrive_bytes[i] | keep_end[b];
                end
            end
        end
    end

    // The last flag is the merger's own count, so a vector stays whole
    assign arrive_entry = {slot_reject[LATENCY], arrive_id, arrive_dest, slot_last[LATENCY], arrive_bytes, arrive_data};

    // ========================================================================
    // Output FIFO
    // ========================================================================

    logic [2:0]                  write_pointer;
    logic [2:0]                  read_pointer;
    logic [2:0]                  fifo_count;
    logic [DEPTH-1:0][WIDTH-1:0] fifo_entry;
    logic [WIDTH-1:0]            head;
    logic                        valid;

    // Each entry's data goes in four gates of 64 flops and its sideband in a
    // fifth. A data bit sits where the lanes' pins put its column, anywhere
    // in the FIFO, so no slicing of the data is tighter than another. The
    // sideband sits apart at the west side.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry

        logic                    entry_write;
        logic                    sideband_clk;
        logic [WIDTH-1:BYTES]    sideband;

        assign entry_write = fifo_write & (write_pointer == 3'(i));

        for (genvar s = 0; s < 4; s++) begin : g_data_slice
            logic                slice_clk;
            logic [63:0]         slice;

            sge_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_write),
                .scan_enable (scan_en),
                .gated_clk   (slice_clk)
            );

            always_ff @(posedge slice_clk) begin
                slice <= arrive_entry[64*s +: 64];
            end

            assign fifo_entry[i][64*s +: 64] = slice;
        end

        sge_clock_gate u_sideband_gate (
            .clk         (clk),
            .enable      (entry_write),
            .scan_enable (scan_en),
            .gated_clk   (sideband_clk)
        );

        always_ff @(posedge sideband_clk) begin
            sideband <= arrive_entry[WIDTH-1:BYTES];
        end

        assign fifo_entry[i][WIDTH-1:BYTES] = sideband;

    end

    // Seven entries, so the head is picked by an explicit compare per entry
    always_comb begin
        head = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head = head | (fifo_entry[i] & {WIDTH{read_pointer == 3'(i)}});
        end
    end

    assign fifo_pop  = (fifo_count != 3'd0) & (!valid | m_axis_tready);
    assign beat_sent = valid & m_axis_tready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            fifo_count    <= 3'd0;
        end
        else begin
            if (fifo_write) begin
                write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
            end
            if (fifo_pop) begin
                read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
            end
            fifo_count <= fifo_count + 3'(fifo_write) - 3'(fifo_pop);
        end
    end

    // ========================================================================
    // Output register
    // ========================================================================

    logic                        keep_clk;
    logic                        sideband_clk;
    logic                        output_enable;
    logic [31:0]                 head_keep;

    // The valid flop resets a cycle after the port, so the pin is also gated
    // by the synchronized reset, which falls with the port. A beat that only
    // the flop counts as sent in that cycle is lost in the reset that follows.
    assign m_axis_tvalid = valid & rst_n;

    always_comb begin
        for (int b = 0; b < 32; b++) begin
            head_keep[b] = 5'(b) <= head[BYTES +: 5];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid         <= 1'b0;
            m_axis_tlast  <= 1'b1;
            vector_sent   <= 1'b0;
        end
        else begin
            if (fifo_pop) begin
                valid         <= 1'b1;
                m_axis_tlast  <= head[LAST];
            end
            else if (m_axis_tready) begin
                valid         <= 1'b0;
            end
            vector_sent <= valid & m_axis_tready & m_axis_tlast;
        end
    end

    // The gates stay open in reset so the sideband fields clear
    assign output_enable = fifo_pop | !reset_n;

    // The data goes in four gates of 64 flops, tkeep in one by the port's
    // pins, and tdest, tid and tuser in another. One gate for all 305 took
    // two buffer levels under it.
    for (genvar s = 0; s < 4; s++) begin : g_output_slice
        logic                    slice_clk;
        logic [63:0]             slice;

        sge_clock_gate u_output_gate (
            .clk         (clk),
            .enable      (output_enable),
            .scan_enable (scan_en),
            .gated_clk   (slice_clk)
        );

        always_ff @(posedge slice_clk) begin
            slice <= head[64*s +: 64];
        end

        assign m_axis_tdata[64*s +: 64] = slice;
    end

    sge_clock_gate u_keep_gate (
        .clk         (clk),
        .enable      (output_enable),
        .scan_enable (scan_en),
        .gated_clk   (keep_clk)
    );

    always_ff @(posedge keep_clk) begin
        if (!reset_n) begin
            m_axis_tkeep <= '0;
        end
        else begin
            m_axis_tkeep <= head_keep;
        end
    end

    sge_clock_gate u_sideband_gate (
        .clk         (clk),
        .enable      (output_enable),
        .scan_enable (scan_en),
        .gated_clk   (sideband_clk)
    );

    always_ff @(posedge sideband_clk) begin
        if (!reset_n) begin
            m_axis_tdest <= '0;
            m_axis_tid   <= '0;
            m_axis_tuser <= 1'b0;
        end
        else begin
            m_axis_tdest <= head[DEST +: 8];
            m_axis_tid   <= head[ID +: 8];
            m_axis_tuser <= head[USER];
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Whole vectors: a beat that follows a beat without tlast belongs to the
    // same descriptor. The register still holds the previous beat at the pop.
    assert property (@(posedge clk) disable iff (!reset_n || !rst_n)
        fifo_pop && !m_axis_tlast |-> head[DEST +: 8] == m_axis_tdest && head[ID +: 8] == m_axis_tid && !head[USER]);

    // A decision with a request grants exactly one source
    assert property (@(posedge clk) disable iff (!reset_n || !rst_n)
        decide && any_request |-> $onehot(grant));

    // The lane's beat arrives four cycles after its pull and agrees on tlast
    assert property (@(posedge clk) disable iff (!reset_n || !rst_n)
        out_valid == arrive_lane);

    assert property (@(posedge clk) disable iff (!reset_n || !rst_n)
        (|arrive_lane) |-> (|(out_last & arrive_lane)) == slot_last[LATENCY]);

    assert property (@(posedge clk) disable iff (!reset_n || !rst_n)
        fifo_write |-> fifo_count != 3'(DEPTH) || fifo_pop);

    // A lane marks the low bytes of a beat
    assert property (@(posedge clk) disable iff (!reset_n || !rst_n)
        (|arrive_lane) |-> ((arrive_keep + 32'd1) & arrive_keep) == 32'd0 && arrive_keep[0]);

endmodule
