# Engine top level: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 34000                     # twice the top estimate of 17,000 cells, partitions excluded

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% rail limit, also the PHY supply pin limit

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { d2d_phy = 84.0 }     # 120 mA from VDD at 0.7 V

# Clocks by mode

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "lite_clk"
modes          = ["func"]
period_ns      = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "sb_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# North edge streams, on core_clk

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# West edge register interface, on lite_clk

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.940]
load_ff   = 10

# Throughput, from the testbench's FIGURE lines

[[goal]]
figure = "bench_sectors_per_kcycle"
min    = 1750                     # seven returned sectors every four cycles

[[goal]]
figure = "bench_beats_per_kcycle"
min    = 1000                     # one 256-bit output beat per cycle

# Outline at RTL freeze

[[goal]]
figure = "die_area_um2"
max    = 199000                   # 630.8 x 315.4 um, a 2:1 outline with eight lanes, spine and PHY
