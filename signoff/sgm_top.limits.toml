# Stereo hole-fill disparity engine: the shared top with six engine partitions
kind = "block"
kit = "asap7"
cells = 24000                  # ceiling: twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of 2.5% a rail; each engine has 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                  # every target is stated at SS, 0.63 V, 100 C

# Core clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# AHB-Lite clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# AXI4 manager, NoC bridge adjacent
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# AHB-Lite register port and interrupt, fabric far
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# Every port in scan shift, from and to the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Clock pins
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

# Drivers and loads of all other ports
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Sustained throughput of six engines at 4 lanes: 95% of 6 x 4/32 pixels a cycle
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 713
