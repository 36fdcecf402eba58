// ============================================================================
// sge_gate_check.sv  Gated clocks rise only with core_clk, and only if opened
// ============================================================================

`timescale 1ns/1ps

module sge_gate_check (
    input logic clk,
    input logic enable,
    input logic gated_clk
);

    import sge_phy_link_pkg::*;

    int unsigned bad_edges = 0;
    int unsigned closed_edges = 0;

    // What the gate should hold at a rising edge: its enable, or the
    // design's scan enable, as they stood while the clock was low. Taken from
    // the bench's own scan enable rather than the cell's pin, so that a gate
    // whose scan enable pin is wrong is seen. Nothing is judged before the
    // first low phase has been seen.
    logic open_latched = 1'b1;
    always @(clk or enable or sge_tb.scan_en) begin
        if (clk == 1'b0) begin
            open_latched = enable | sge_tb.scan_en;
        end
    end

    // Only the first bad edge of each kind is reported for each gate, since
    // a broken gate gives one in every cycle
    always @(posedge gated_clk) begin
        if ($realtime > 0.0 && $realtime != sge_tb.core_rise) begin
            bad_edges++;
            if (bad_edges == 1) begin
                fault($sformatf("%m: gated clock rose at %0.3f ns, core_clk last rose at %0.3f ns",
                                $realtime, sge_tb.core_rise));
            end
        end
        if ($realtime > 0.0 && open_latched === 1'b0) begin
            closed_edges++;
            if (closed_edges == 1) begin
                fault($sformatf("%m: gated clock rose at %0.3f ns with its enable and the scan enable low",
                                $realtime));
            end
        end
    end

endmodule

// Every clock gate of the engine takes core_clk. The check is bound to the
// kit's gate cell, not to the wrapper, because the mutant check flattens the
// RTL and keeps only the cell instances.
bind ICGx1_ASAP7_75t_R sge_gate_check u_gate_check (.clk(CLK), .enable(ENA), .gated_clk(GCLK));
