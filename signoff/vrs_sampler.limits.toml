kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the estimate of 50,000 placed cells

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["ray_*", "brick_*"]
modes = ["func"]
input_ns = [0.05, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.05, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.05, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeregfile_128x64 = 2.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# OUTLINE, FIXED AT RTL FREEZE
# 48% starting utilization at 4:1 gives the 292.700 x 76.175 um die (22,296.4 um2).
[[goal]]
figure = "die_area_um2"
max = 22297

# THROUGHPUT
[[goal]]
figure = "bench_samples_per_cycle"
min = 0.9

[[goal]]
figure = "lane_occupancy"
value = "bench_lane_occupancy"
