# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000 estimate

[limits]
ir_drop_pct = 0.4              # of the 2% per rail, the top takes 1.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["hi", "lo"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lane_hi*"]
modes = ["hi", "lo"]
period_ns = 3.215              # 311.04 MHz
uncertainty_ns = [0.010, 0.0965]

[[timing.clock]]
name = ["lane_lo*"]
modes = ["hi", "lo"]
period_ns = 12.86              # 77.76 MHz
uncertainty_ns = [0.010, 0.386]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: 76.086 x 83.700 um
[[goal]]
figure = "die_area_um2"
max = 6369
