// ============================================================================
// lane_sector_table.sv  Sector slots, coalescing, retire and requests
// ============================================================================

module lane_sector_table #(
    parameter int SLOTS = 48
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                check_rst_n,
    input  logic                scan_enable,
    input  logic                issue_enable,

    // Element pairs from expansion
    input  logic                pair_valid,
    output logic                pair_ready,
    input  logic [1:0]          elem_valid,
    input  logic [1:0][34:0]    elem_sector,
    input  logic [1:0][3:0]     elem_banks,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0][63:0]    elem_dest,
    // verilator lint_on UNUSEDSIGNAL
    input  logic                pair_shared,

    // Returns and retries from the lane input flops
    input  logic                ret_valid,
    input  logic [6:0]          ret_tag,
    input  logic                ret_retry_valid,
    input  logic [6:0]          ret_retry_tag,

    // Retired slot, one cycle after the retire
    output logic                ret_accept,
    output logic [3:0]          ret_banks,
    output logic [63:0]         ret_dest,

    // Sector requests, registered at the lane ports
    output logic                req_valid,
    output logic [6:0]          req_tag,
    output logic [34:0]         req_sector,
    input  logic                req_credit,

    // Event pulses, registered at the lane ports
    output logic                stat_returned,
    output logic                stat_dropped,
    output logic                stat_reread,
    output logic                stat_retry
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int          QUEUE_DEPTH = 4;
    localparam int          CREDITS     = 4;
    localparam logic [63:0] LOW_VALID   = 64'h0080_0080_0080_0080;
    localparam logic [63:0] HIGH_VALID  = 64'h0100_0100_0100_0100;

    // ========================================================================
    // Slot state
    // ========================================================================

    logic [SLOTS-1:0]        slot_waiting;
    logic [SLOTS-1:0]        slot_open;
    logic [SLOTS-1:0]        slot_generation;
    logic [SLOTS-1:0]        slot_retry;
    logic [SLOTS-1:0][3:0]   slot_banks;
    logic [SLOTS-1:0][34:0]  slot_sector;

    // Free slot chosen a cycle ahead
    logic [SLOTS-1:0]        free_slot;
    logic [5:0]              free_index;
    logic                    free_valid;

    // Last allocation, merged into the slot state a cycle late. The slot is
    // kept one-hot, as the free choice is, so no decode enters the compare.
    logic                    fresh;
    logic [SLOTS-1:0]        fresh_pick;
    logic [SLOTS-1:0]        fresh_slot;
    logic [SLOTS-1:0]        waiting;
    logic [SLOTS-1:0]        open;

    assign fresh_slot = fresh ? fresh_pick : '0;

    assign waiting = slot_waiting | fresh_slot;
    assign open    = slot_open | fresh_slot;

    // ========================================================================
    // Input queue of element pairs
    // ========================================================================

    // Ring of two pairs, each a lead and a second element
    logic [1:0]              entry_valid;
    logic [1:0]              entry_second;
    logic [1:0]              entry_merge;
    logic [1:0][34:0]        entry_lead_sector;
    logic [1:0][34:0]        entry_second_sector;
    logic [1:0][3:0]         entry_lead_banks;
    logic [1:0][3:0]         entry_second_banks;
    logic [1:0][3:0]         entry_group_banks;
    logic [1:0][3:0][14:0]   entry_lead_dest;
    logic [1:0][3:0][14:0]   entry_second_dest;
    logic                    read_pointer;
    logic                    write_pointer;
    logic                    phase;
    logic                    pair_ready_q;

    // Copies of the head's lead sector, so the compare starts at a flop.
    // The store copy feeds the slot and queue writes, which leaves the
    // compare copy a fanout of one comparator a slot.
    logic [34:0]             match_sector;
    logic [34:0]             store_sector;

    // Incoming pair, sorted into lead and second element
    logic                    in_any;
    logic                    in_both;
    logic                    in_same_sector;
    logic                    in_disjoint;
    logic                    in_merge;
    logic                    in_half_only;
    logic [63:0]             in_dest_low;
    logic [63:0]             in_dest_high;
    logic [34:0]             in_lead_sector;
    logic [3:0]              in_lead_banks;
    logic [3:0]              in_group_banks;
    logic [63:0]             in_lead_dest;
    logic [3:0][14:0]        in_lead_fields;
    logic [3:0][14:0]        in_second_fields;
    logic                    push;

    assign in_any         = elem_valid[0] | elem_valid[1];
    assign in_both        = elem_valid[0] & elem_valid[1];
    assign in_same_sector = elem_sector[0] == elem_sector[1];
    assign in_disjoint    = (elem_banks[0] & elem_banks[1]) == 4'b0000;
    assign in_merge       = in_both & in_same_sector & (in_disjoint | pair_shared);

    // A shared bank word whose halves go to two slots is written half by half.
    // Element 0 owns the low half and element 1 the high half, so each loses the
    // other's valid bit, or one return would write the other sector's half too.
    assign in_half_only = pair_shared & ~(in_both & in_same_sector);
    assign in_dest_low  = elem_dest[0] & ~(in_half_only ? HIGH_VALID : 64'd0);
    assign in_dest_high = elem_dest[1] & ~(in_half_only ? LOW_VALID : 64'd0);

    assign in_lead_sector = elem_valid[0] ? elem_sector[0] : elem_sector[1];
    assign in_lead_banks  = elem_valid[0] ? elem_banks[0] : elem_banks[1];
    assign in_lead_dest   = elem_valid[0] ? in_dest_low : in_dest_high;
    assign in_group_banks = in_lead_banks | (in_merge ? elem_banks[1] : 4'b0000);

    // Bit 15 of every destination field is zero, so it is not stored
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            in_lead_fields[b]   = in_lead_dest[16*b +: 15];
            in_second_fields[b] = in_dest_high[16*b +: 15];
        end
    end

    assign push       = pair_valid & pair_ready_q & in_any;
    assign pair_ready = pair_ready_q;

    // Head as seen by the match. The phase marks a pair whose lead was taken
    // alone while its second, of the same sector, waits.
    logic                    match_valid;
    logic                    match_second;
    logic                    match_merge;
    logic [3:0]              match_lead_banks;
    logic [3:0]              match_group_banks;
    logic [63:0]             match_dest;
    logic [3:0][14:0]        match_fields;

    assign match_valid       = entry_valid[read_pointer];
    assign match_second      = entry_second[read_pointer] & ~phase;
    assign match_merge       = entry_merge[read_pointer] & ~phase;
    assign match_lead_banks  = phase ? entry_second_banks[read_pointer] : entry_lead_banks[read_pointer];
    assign match_group_banks = phase ? entry_second_banks[read_pointer] : entry_group_banks[read_pointer];
    assign match_fields      = entry_lead_dest[read_pointer]
                             | (entry_merge[read_pointer] ? entry_second_dest[read_pointer] : '0);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            match_dest[16*b +: 16] = {1'b0, match_fields[b]};
        end
    end

    // ========================================================================
    // Retire and retry decode
    // ========================================================================

    logic [SLOTS-1:0]        retire;
    logic [SLOTS-1:0]        retry_hit;
    logic                    accept;
    logic                    retry_taken;
    logic [3:0]              retire_banks;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            retire[s]    = ret_valid & issue_enable & (ret_tag[5:0] == 6'(s)) & waiting[s]
                         & (slot_generation[s] == ret_tag[6]);
            retry_hit[s] = ret_retry_valid & issue_enable & (ret_retry_tag[5:0] == 6'(s))
                         & waiting[s] & (slot_generation[s] == ret_retry_tag[6]) & ~retire[s];
        end
    end

    assign accept      = |retire;
    assign retry_taken = |retry_hit;

    always_comb begin
        retire_banks = 4'b0000;
        for (int s = 0; s < SLOTS; s++) begin
            retire_banks = retire_banks | (retire[s] ? slot_banks[s] : 4'b0000);
        end
    end

    // ========================================================================
    // Match
    // ========================================================================

    logic                    queue_full;
    logic                    room;
    logic                    take;
    logic [SLOTS-1:0]        hit;
    logic [SLOTS-1:0]        lead_free;
    logic [SLOTS-1:0]        group_free;
    logic [SLOTS-1:0]        join_lead;
    logic [SLOTS-1:0]        join_group;
    logic [SLOTS-1:0]        second_conflict;
    logic [SLOTS-1:0]        close;
    logic [5:0]              hit_index;
    logic                    any_hit;
    logic                    any_lead;
    logic                    any_split;
    logic                    alloc;
    logic                    take_second;
    logic                    pop;
    logic                    split_late;
    logic                    split_early;

    // The head waits whole while no slot is free or the request queue is
    // full, so whether it is taken is known before the compare ends
    assign room = free_valid & ~queue_full;
    assign take = match_valid & room;

    // Only the lead element is compared, because a second element that goes
    // with it has the same sector, and one that does not waits a cycle
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            hit[s]        = take & open[s] & ~retire[s] & (slot_sector[s] == match_sector);
            lead_free[s]  = (slot_banks[s] & match_lead_banks) == 4'b0000;
            group_free[s] = (slot_banks[s] & match_group_banks) == 4'b0000;
            join_lead[s]  = hit[s] & lead_free[s];
            join_group[s] = hit[s] & group_free[s];
            close[s]      = hit[s] & ~lead_free[s];

            second_conflict[s] = hit[s] & lead_free[s] & ~group_free[s];
        end
    end

    always_comb begin
        hit_index = 6'd0;
        for (int s = 0; s < SLOTS; s++) begin
            hit_index = hit_index | (hit[s] ? 6'(s) : 6'd0);
        end
    end

    assign any_hit   = |hit;
    assign any_lead  = |join_lead;
    assign any_split = |second_conflict;

    // Outcome of the head. At most one slot hits, so the second element
    // stays behind only where the lead joins and the second cannot.
    assign alloc       = take & ~any_lead;
    assign take_second = match_merge & ~any_split;
    assign pop         = take & (~match_second | take_second);
    assign split_late  = take & match_second & match_merge & ~take_second;
    assign split_early = take & match_second & ~match_merge;

    // ========================================================================
    // Destination RAM
    // ========================================================================

    logic [5:0]              dest_write_address;
    logic [63:0]             dest_write_mask;
    logic [3:0]              dest_write_banks;

    assign dest_write_address = any_lead ? hit_index : free_index;
    assign dest_write_banks   = any_split ? match_lead_banks : match_group_banks;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            dest_write_mask[16*b +: 16] = {16{dest_write_banks[b]}};
        end
    end

    sge_ram_64x64 u_dest_ram (
        .clk           (clk),
        .read_enable   (ret_valid),
        .read_address  (ret_tag[5:0]),
        .read_data     (ret_dest),
        .write_enable  (take),
        .write_address (dest_write_address),
        .write_data    (match_dest),
        .write_mask    (dest_write_mask)
    );

    // Retired slot to extraction
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ret_accept <= 1'b0;
        end
        else begin
            ret_accept <= accept;
        end
    end

    always_ff @(posedge clk) begin
        ret_banks <= retire_banks;
    end

    // ========================================================================
    // Slot update
    // ========================================================================

    logic [SLOTS-1:0]        retry_clear;
    logic [SLOTS-1:0]        retry_mask;
    logic                    direct_retry;
    logic [SLOTS-1:0]        free_load;

    assign free_load = free_valid ? free_slot : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_waiting    <= '0;
            slot_open       <= '0;
            slot_retry      <= '0;
            slot_generation <= '1;
            fresh           <= 1'b0;
        end
        else begin
            slot_waiting <= waiting & ~retire;
            slot_open    <= open & ~retire & ~close;
            slot_retry   <= (slot_retry | (retry_hit & ~retry_mask & {SLOTS{~direct_retry}})) & ~retire & ~retry_clear;
            fresh        <= alloc;

            // The generation flips at release, so an allocation finds it ready
            slot_generation <= slot_generation ^ retire;
        end
    end

    always_ff @(posedge clk) begin
        fresh_pick <= free_slot;
    end

    // The free slot takes the head's banks every cycle, which counts only on allocation
    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (free_load[s]) begin
                slot_banks[s] <= match_group_banks;
            end
            else if (join_group[s]) begin
                slot_banks[s] <= slot_banks[s] | match_group_banks;
            end
            else if (join_lead[s]) begin
                slot_banks[s] <= slot_banks[s] | match_lead_banks;
            end
        end
    end

    // Sector registers clock only while their slot is the free one
    for (genvar s = 0; s < SLOTS; s++) begin : g_sector
        logic        sector_clk;
        logic [34:0] sector;

        sge_clock_gate u_gate (
            .clk         (clk),
            .enable      (free_load[s] & match_valid),
            .scan_enable (scan_enable),
            .gated_clk   (sector_clk)
        );

        always_ff @(posedge sector_clk) begin
            sector <= store_sector;
        end

        assign slot_sector[s] = sector;
    end

    // ========================================================================
    // Free slot
    // ========================================================================

    logic [SLOTS-1:0]        free_candidates;
    logic [SLOTS-1:0]        free_pick;
    logic [5:0]              free_pick_index;
    logic                    free_pick_valid;
    logic                    free_seen;
    logic                    free_generation;
    logic [SLOTS-1:0]        return_slot;

    assign free_candidates = ~waiting & ~free_load;

    always_comb begin
        free_seen       = 1'b0;
        free_pick_index = 6'd0;
        for (int s = 0; s < SLOTS; s++) begin
            free_pick[s]    = free_candidates[s] & ~free_seen;
            free_seen       = free_seen | free_candidates[s];
            free_pick_index = free_pick_index | (free_pick[s] ? 6'(s) : 6'd0);
        end
        free_pick_valid = free_seen;
    end

    // Every taken head moves the choice on, so only the valid bit waits for
    // the compare. A slot that was only joined stays free if it is the last.
    // With no other slot free, the slot of an arriving return is chosen from
    // the tag flops and the retire decode sets only the valid bit, so a full
    // table reuses a retired slot in the next cycle. A dropped return there
    // leaves no slot chosen for one cycle.
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            return_slot[s] = ret_tag[5:0] == 6'(s);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_slot  <= '0;
            free_index <= 6'd0;
            free_valid <= 1'b0;
        end
        else if (take | ~free_valid) begin
            if (free_pick_valid) begin
                free_slot  <= free_pick;
                free_index <= free_pick_index;
                free_valid <= 1'b1;
            end
            else if (ret_valid) begin
                free_slot  <= return_slot;
                free_index <= ret_tag[5:0];
                free_valid <= accept;
            end
            else begin
                free_valid <= free_valid & ~alloc;
            end
        end
    end

    assign free_generation = |(free_load & slot_generation);

    // ========================================================================
    // Input queue update
    // ========================================================================

    logic [1:0]              entry_valid_next;

    always_comb begin
        entry_valid_next = entry_valid;
        if (pop) begin
            entry_valid_next[read_pointer] = 1'b0;
        end
        if (push) begin
            entry_valid_next[write_pointer] = 1'b1;
        end
    end

    // The pop comes late from the compare, so it only chooses between two
    // values formed from flops: the next head, or this head kept or moved on
    // to its second element (a split is never a pop)
    logic [34:0]             next_lead_sector;
    logic [34:0]             kept_sector;

    assign next_lead_sector = entry_valid[~read_pointer] ? entry_lead_sector[~read_pointer] : in_lead_sector;
    assign kept_sector      = split_early ? entry_second_sector[read_pointer] : match_sector;

    always_ff @(posedge clk) begin
        match_sector <= (pop | ~match_valid) ? next_lead_sector : kept_sector;
        store_sector <= (pop | ~match_valid) ? next_lead_sector : kept_sector;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid   <= 2'b00;
            read_pointer  <= 1'b0;
            write_pointer <= 1'b0;
            phase         <= 1'b0;
            pair_ready_q  <= 1'b0;
        end
        else begin
            entry_valid   <= entry_valid_next;
            read_pointer  <= read_pointer ^ pop;
            write_pointer <= write_pointer ^ push;
            phase         <= (phase | split_late) & ~pop;
            pair_ready_q  <= entry_valid_next != 2'b11;
        end
    end

    // A pair whose elements need two slots moves its second element up
    for (genvar e = 0; e < 2; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (push && write_pointer == 1'(e)) begin
                entry_second[e]        <= in_both;
                entry_merge[e]         <= in_merge;
                entry_lead_sector[e]   <= in_lead_sector;
                entry_second_sector[e] <= elem_sector[1];
                entry_lead_banks[e]    <= in_lead_banks;
                entry_second_banks[e]  <= elem_banks[1];
                entry_group_banks[e]   <= in_group_banks;
                entry_lead_dest[e]     <= in_lead_fields;
                entry_second_dest[e]   <= in_second_fields;
            end
            else if (split_early && read_pointer == 1'(e)) begin
                entry_second[e]        <= 1'b0;
                entry_lead_banks[e]    <= entry_second_banks[e];
                entry_group_banks[e]   <= entry_second_banks[e];
                entry_lead_dest[e]     <= entry_second_dest[e];
            end
        end
    end

    // ========================================================================
    // Request queue
    // ========================================================================

    logic [QUEUE_DEPTH-1:0][6:0]   queue_tag;
    logic [QUEUE_DEPTH-1:0][34:0]  queue_sector;
    logic [1:0]                    queue_head;
    logic [1:0]                    queue_tail;
    logic [2:0]                    queue_count;
    logic                          queue_pop;

    assign queue_full = queue_count == 3'(QUEUE_DEPTH);

    // The tail entry is empty until the allocation that fills it
    always_ff @(posedge clk) begin
        if (~queue_full) begin
            queue_tag[queue_tail]    <= {free_generation, free_index};
            queue_sector[queue_tail] <= store_sector;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end
        else begin
            queue_head  <= queue_head + 2'(queue_pop);
            queue_tail  <= queue_tail + 2'(alloc);
            queue_count <= queue_count + 3'(alloc) - 3'(queue_pop);
        end
    end

    // ========================================================================
    // Re-requests
    // ========================================================================

    // A retry that finds no re-request waiting is sent in its own cycle. The
    // others wait in the retry bits and pass two stages, a slot picked and
    // then its tag and sector registered for the send. Both stages move on
    // in every cycle that the stage ahead does, so re-requests leave one a
    // cycle.
    logic                    pick_valid;
    logic [SLOTS-1:0]        retry_select;
    logic [SLOTS-1:0]        retry_pick;
    logic                    retry_seen;
    logic [5:0]              retry_index;
    logic                    retry_generation;
    logic [34:0]             retry_sector;
    logic                    pick_live;
    logic                    pick_free;
    logic                    pick_load;
    logic                    send_valid;
    logic                    send_free;
    logic                    send_load;
    logic                    retry_cancel;
    logic                    retry_held;
    logic [6:0]              retry_tag_q;
    logic [34:0]             retry_sector_q;
    logic                    send_retry;
    logic                    retry_backlog;

    always_comb begin
        retry_seen = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            retry_pick[s] = slot_retry[s] & ~retry_seen;
            retry_seen    = retry_seen | slot_retry[s];
        end
    end

    // One sector mux serves both ways out. The picked slot uses it while the
    // pick stage holds one, and a retry sent in its own cycle, which needs
    // that stage empty, uses it by the retry's tag alone.
    always_comb begin
        retry_index  = 6'd0;
        retry_sector = 35'd0;
        for (int s = 0; s < SLOTS; s++) begin
            retry_index  = retry_index | (retry_select[s] ? 6'(s) : 6'd0);
            retry_sector = retry_sector
                         | ((pick_valid ? retry_select[s] : ret_retry_tag[5:0] == 6'(s)) ? slot_sector[s] : 35'd0);
        end
    end

    // A slot retired before its re-request leaves needs none
    assign retry_generation = |(retry_select & slot_generation);
    assign pick_live        = pick_valid & |(retry_select & waiting & ~retire);
    assign retry_cancel     = send_valid & accept & (ret_tag == retry_tag_q);

    assign send_free = ~send_valid | send_retry | retry_cancel;
    assign send_load = send_free & pick_live;
    assign pick_free = ~pick_valid | send_load | ~pick_live;
    assign pick_load = pick_free & retry_seen;

    assign retry_clear = pick_load ? retry_pick : '0;

    // A retry for a slot in either stage finds its re-request still waiting,
    // so it must not set the slot's retry bit again
    assign retry_held = send_valid & (ret_retry_tag == retry_tag_q);
    assign retry_mask = (pick_valid ? retry_select : '0) | {SLOTS{retry_held}};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid   <= 1'b0;
            retry_select <= '0;
            send_valid   <= 1'b0;
        end
        else begin
            if (pick_load) begin
                pick_valid   <= 1'b1;
                retry_select <= retry_pick;
            end
            else if (pick_free) begin
                pick_valid <= 1'b0;
            end

            if (send_load) begin
                send_valid <= 1'b1;
            end
            else if (send_free) begin
                send_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send_load) begin
            retry_tag_q    <= {retry_generation, retry_index};
            retry_sector_q <= retry_sector;
        end
    end

    assign retry_backlog = retry_seen | pick_valid | send_valid;

    // ========================================================================
    // Request issue
    // ========================================================================

    logic [2:0]              credits;
    logic                    can_send;
    logic                    retry_ready;

    assign retry_ready  = send_valid & ~retry_cancel;
    assign can_send     = issue_enable & (credits != 3'd0);
    assign send_retry   = can_send & retry_ready;
    assign direct_retry = can_send & ~retry_backlog & retry_taken;

    // New requests wait in the cycle of a retry and while a re-request is
    // left, so none passes a re-request
    assign queue_pop = can_send & ~retry_backlog & ~ret_retry_valid & (queue_count != 3'd0);

    assign req_valid  = send_retry | direct_retry | queue_pop;
    assign req_tag    = send_valid ? retry_tag_q
                      : ret_retry_valid ? ret_retry_tag : queue_tag[queue_head];
    assign req_sector = send_valid ? retry_sector_q
                      : ret_retry_valid ? retry_sector : queue_sector[queue_head];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= 3'(CREDITS);
        end
        else begin
            credits <= credits + 3'(req_credit) - 3'(req_valid);
        end
    end

    // ========================================================================
    // Events
    // ========================================================================

    // Two drops can come in one cycle and leave as one pulse a cycle. One
    // pulse leaves in every cycle with a drop or a backlog, so no drop keeps
    // the backlog, one keeps it, and two grow it up to 127. The three
    // results come from the backlog alone and the late drops only choose.
    logic [6:0]              drop_backlog;
    logic                    drop_return;
    logic                    drop_retry;
    logic [6:0]              backlog_less;
    logic [6:0]              backlog_more;

    assign drop_return  = ret_valid & ~accept;
    assign drop_retry   = ret_retry_valid & ~retry_taken;
    assign backlog_less = (drop_backlog == 7'd0) ? 7'd0 : drop_backlog - 7'd1;
    assign backlog_more = (drop_backlog == 7'd127) ? 7'd127 : drop_backlog + 7'd1;
    assign stat_dropped = drop_return | drop_retry | (drop_backlog != 7'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_backlog <= 7'd0;
        end
        else if (drop_return && drop_retry) begin
            drop_backlog <= backlog_more;
        end
        else if (!drop_return && !drop_retry) begin
            drop_backlog <= backlog_less;
        end
    end

    assign stat_returned = accept;
    assign stat_reread   = alloc & any_hit;
    assign stat_retry    = retry_taken;

    // ========================================================================
    // Assertions
    // ========================================================================

    logic [34:0]             new_sector;
    logic [3:0]              new_banks;
    logic [SLOTS-1:0]        joined_slot;
    logic [3:0]              joined_banks;

    always_ff @(posedge clk) begin
        new_sector   <= match_sector;
        new_banks    <= dest_write_banks;
        joined_slot  <= any_lead ? hit : '0;
        joined_banks <= dest_write_banks;
    end

    // Match copy of the head's sector
    a_match_sector: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        match_valid |-> match_sector == entry_lead_sector[read_pointer]
                     || (match_sector == entry_second_sector[read_pointer] && !entry_second[read_pointer]));

    // Free slot is never in use
    a_free_slot_idle: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        free_valid |-> (free_slot & waiting) == '0 && $onehot(free_slot));

    // Full table chooses the slot retiring now
    a_free_reuse: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        accept && !free_pick_valid && (take || !free_valid) |=> free_valid && free_slot == $past(retire));

    // Retired slot is never joined or written in its retire cycle
    a_retire_no_join: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        (retire & (join_lead | join_group)) == '0);

    a_retire_no_write: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        accept && take |-> dest_write_address != ret_tag[5:0]);

    // Compare and update in one cycle
    a_join_visible: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        any_lead |=> ((joined_slot & waiting) == joined_slot));

    a_alloc_visible: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        fresh |-> $onehot(fresh_slot) && (fresh_slot & waiting & open & ~slot_retry) == fresh_slot);

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot_check
        a_join_banks: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
            joined_slot[s] |-> (slot_banks[s] & joined_banks) == joined_banks);

        // One open slot per sector, checked against each new slot
        a_one_open: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
            fresh_slot[s] == 1'b0 && fresh && slot_open[s] |-> slot_sector[s] != new_sector);

        a_open_waiting: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
            slot_open[s] |-> slot_waiting[s]);

        a_alloc_state: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
            fresh_slot[s] |-> slot_sector[s] == new_sector && slot_banks[s] == new_banks);
    end

    // A slot is in at most one place on its way to a re-request
    a_retry_once: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        pick_valid |-> (retry_select & slot_retry) == '0
                    && !(send_valid && retry_select[retry_tag_q[5:0]]));

    a_credits: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        credits <= 3'(CREDITS));

    a_queue: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
        queue_count <= 3'(QUEUE_DEPTH));

endmodule
