# Upstream deframer, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                  # the top's own cells: twice the 20,000 estimate

[limits]
ir_drop_pct = 1.6              # of the 2% per rail, the partition takes 0.4

[power.macro_mw]              # SRAM power for the static drop
fakeram7_128x64 = 2.0
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = ["ring_clk"]
modes = ["hi", "lo"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# South: PHY lanes
[[timing.port]]
name = ["phy*_data", "phy*_valid"]
modes = ["hi"]
input_ns = [0.10, 1.29]

[[timing.port]]
name = ["phy*_data", "phy*_valid"]
modes = ["lo"]
input_ns = [0.10, 5.14]

[[timing.port]]
name = ["phy*_cdr_rst"]
modes = ["hi", "lo"]
output_pct = [0.0, 40.0]

# North: DBA grants and egress
[[timing.port]]
name = ["dba_*"]
modes = ["hi", "lo"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["egr_*"]
modes = ["hi", "lo"]
output_ns = [0.0, 0.45]

# West: register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["hi", "lo"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan, shift only
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput from the testbench's workload run
[[goal]]
figure = "bench_sustained_gbps"
min = 39.8

# Outline at RTL freeze: 472.392 x 196.830 um
[[goal]]
figure = "die_area_um2"
max = 92982
