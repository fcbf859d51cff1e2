# Stereo hole-fill disparity engine: one engine partition
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000 cells an engine

[limits]
ir_drop_pct = 1.0              # the engine's share of 2.5% a rail; the top has 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                  # every target is stated at SS, 0.63 V, 100 C
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_128x64 = 2.0 }   # estimates for IR

# Core clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
