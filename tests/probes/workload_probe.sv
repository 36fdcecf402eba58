// ============================================================================
// workload_probe.sv  Where each lane's cycles go in the workload's windows
// ============================================================================

// Bound into every lane of the testbench's build for make bench-probe. It
// judges nothing: at the end of the run each lane prints one PROBE line with
// the cycles of the sampled window in which the sector table had no free
// slot, had a free slot but no element pair, and took a pair; the mean of
// waiting slots; and the cycles in which the next vector's allocation waited
// for staging rows, with how many of those the lane's oldest vector was
// complete and waiting for the merger's pull. The window is given in core
// cycles from reset by +probe_from and +probe_to (default: the 2 KB window
// of the workload run).

module workload_probe #(
    parameter int SLOTS = 48
) (
    input logic             clk,
    input logic             free_valid,
    input logic             match_valid,
    input logic             take,
    input logic [SLOTS-1:0] waiting,
    input logic             alloc_valid,
    input logic             alloc_ready,
    input logic             out_avail,
    input logic             out_pull
);

    int unsigned     cycle       = 0;
    int unsigned     probe_from  = 4600;
    int unsigned     probe_to    = 7500;
    int unsigned     no_slot     = 0;
    int unsigned     no_pair     = 0;
    int unsigned     taken       = 0;
    int unsigned     alloc_wait  = 0;
    int unsigned     merger_wait = 0;
    longint unsigned occupancy   = 0;

    initial begin
        void'($value$plusargs("probe_from=%d", probe_from));
        void'($value$plusargs("probe_to=%d", probe_to));
    end

    always @(posedge clk) begin
        cycle++;
        if (cycle >= probe_from && cycle < probe_to) begin
            no_slot     += !free_valid;
            no_pair     += free_valid && !match_valid;
            taken       += take;
            occupancy   += $countones(waiting);
            alloc_wait  += alloc_valid && !alloc_ready;
            merger_wait += alloc_valid && !alloc_ready && out_avail && !out_pull;
        end
    end

    final begin
        $display("PROBE %m cycles %0d no_slot %0d no_pair %0d taken %0d waiting_slots %.2f alloc_wait %0d of_them_merger %0d",
                 probe_to - probe_from, no_slot, no_pair, taken,
                 real'(occupancy) / real'(probe_to - probe_from), alloc_wait, merger_wait);
    end

endmodule

bind sge_lane workload_probe #(
    .SLOTS (SLOTS)
) u_workload_probe (
    .clk         (core_clk),
    .free_valid  (u_table.free_valid),
    .match_valid (u_table.match_valid),
    .take        (u_table.take),
    .waiting     (u_table.waiting),
    .alloc_valid (alloc_valid),
    .alloc_ready (alloc_ready),
    .out_avail   (out_avail),
    .out_pull    (out_pull)
);
