// ============================================================================
// sge_gate_check.sv  Gated clocks rise only with core_clk
// ============================================================================

`timescale 1ns/1ps

module sge_gate_check (
    input logic gated_clk
);

    import sge_phy_link_pkg::*;

    int unsigned bad_edges = 0;

    // Only the first bad edge of each gate is reported, since a broken gate
    // gives one in every cycle
    always @(posedge gated_clk) begin
        if ($realtime > 0.0 && $realtime != sge_tb.core_rise) begin
            bad_edges++;
            if (bad_edges == 1) begin
                fault($sformatf("%m: gated clock rose at %0.3f ns, core_clk last rose at %0.3f ns",
                                $realtime, sge_tb.core_rise));
            end
        end
    end

endmodule

// Every clock gate of the engine takes core_clk. The check is bound to the
// kit's gate cell, not to the wrapper, because the mutant check flattens the
// RTL and keeps only the cell instances.
bind ICGx1_ASAP7_75t_R sge_gate_check u_gate_check (.gated_clk(GCLK));
