# Gather lane partition: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 50000                     # twice the lane estimate of 25,000 cells

[limits]
ir_drop_pct = 1.0                 # the lane's share of the 3% rail limit, the top keeps 2%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 4.0, fakeregfile_64x64 = 2.0 }

# Clocks by mode

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze

[[goal]]
figure = "die_area_um2"
max    = 13520                    # routed cells, taps and macros (7,026 um2) at 52% utilization
