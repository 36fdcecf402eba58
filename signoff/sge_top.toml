# ============================================================================
# sge_top.toml  Sign-off of the engine top level
# ============================================================================

# The bump list is written by the floorplan step from the bump map, as the
# power sources of VDD and VSS on M9. With -D bumps=bumps_edge the drop
# analysis feeds the PHY from its edges alone, for comparison.
include  = ["signoff/sge_top.limits.toml", "signoff/sge_top.$bumps.toml"]
design   = "design.json"
patience = 3

# lite_clk is edge-aligned with core_clk at half its rate, and timed with it
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/top/synth/synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sge_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sge_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models of the register files have the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

[[macro]]
name  = "d2d_phy"
lef   = "views/d2d_phy.lef"
lib   = { SS = "views/d2d_phy_ss.lib", TT = "views/d2d_phy_tt.lib", FF = "views/d2d_phy_ff.lib" }
model = ["tb/sge_phy_link_pkg.sv", "views/d2d_phy_model.sv"]

[[macro]]
name   = "sge_lane"
lef    = "build/lane/sge_lane.lef"
gds    = "build/lane/final.gds"
lib    = { SS = "build/lane/sge_lane_SS.lib", TT = "build/lane/sge_lane_TT.lib", FF = "build/lane/sge_lane_FF.lib" }
report = "build/signoff/sge_lane/report.json"

# ----------------------------------------------------------------------------
# Ports beyond the specification's streams and register interface
# ----------------------------------------------------------------------------

[[timing.port]]
name   = ["core_clk", "lite_clk", "sb_clk", "core_rst_n", "lite_rst_n", "sb_rst_n", "test_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# Half the period of each chain's clock on the tester's side
[[timing.port]]
name       = ["scan_lane_in", "scan_lane_out", "scan_top_in", "scan_top_out"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Half the shift period on the tester's side
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lite_rst_n", "sb_rst_n"]
to     = ["*u_core_reset*", "*u_lite_reset*", "*u_sb_reset*"]
modes  = ["func"]
reason = "each reset is released through the two flops of its domain's synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lite_rst_n", "sb_rst_n"]
modes  = ["func"]
reason = """the raw reset is ANDed in after the synchronizer, because the kit has no scan flop \
with an asynchronous clear, so its assertion reaches every synchronous reset at once; it is held \
for many cycles, so a register that misses the first edge is reset at the next"""

[[crossing]]
scheme = "synchroniser"
from   = ["*request", "*acknowledge", "*sb_in_reset"]
reason = "the configuration handshake's request and acknowledge, and the sideband reset state"

[[crossing]]
scheme = "qualified"
from   = ["*request_write", "*request_address", "*request_wdata", "*sb_rdata"]
reason = "the access fields and read data are held steady while their request or acknowledge crosses"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_lane_in", "scan_lane_out", "scan_top_in", "scan_top_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Bench with checks inside the engine
# ----------------------------------------------------------------------------

# The design's bench reads only the ports. This copy of it adds a check, bound
# to the kit's clock gate cell, that every gated clock rises only at a rising
# edge of core_clk, and only with the gate's enable or the bench's scan enable
# high in the low phase before it, in the traffic run dense32.
[[extra_bench]]
top      = "sge_tb"
files    = ["tb/sge_phy_link_pkg.sv", "tb/sge_tb.sv", "tb/sge_gate_check.sv"]
plusargs = ["+test=dense32"]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

[vars]
bumps = "bumps"
