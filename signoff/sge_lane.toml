# ============================================================================
# sge_lane.toml  Sign-off of the gather lane partition
# ============================================================================

include = "signoff/sge_lane.limits.toml"
design  = "designs/sge_lane.json"

[files]
synth = "build/lane/synth/synth.v"
def   = "build/lane/final.def"
gds   = "build/lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sge_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sge_lane_shift.sdc"]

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

# In the top's testbench only. Its LEF lets a DEF of the lane be read with
# every macro of the configuration known.
[[macro]]
name  = "d2d_phy"
lef   = "views/d2d_phy.lef"
model = ["tb/sge_phy_link_pkg.sv", "views/d2d_phy_model.sv"]

# ----------------------------------------------------------------------------
# Port budgets, set by the top
# ----------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The distributor rejects a base that is not a multiple of the element size,
# and the smallest element is 4 bytes, so the two low bits reach the lane as 0.
[[allow]]
what   = "unread_input"
names  = ["idx_desc_base[0]", "idx_desc_base[1]"]
reason = "an accepted descriptor's base is a multiple of 4 bytes, so its two low bits are always 0 at the lane"

# ----------------------------------------------------------------------------
# Registers moved by synthesis
# ----------------------------------------------------------------------------

[[retimed]]
registers = ["u_expand.*"]
reason    = "synthesis moves part of the element address sum across the expansion pipeline's registers; the lane's equivalence run proves its netlist equal to the RTL"
