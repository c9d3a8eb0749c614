kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the estimate of 50,000 placed cells

# GRADE
# The 1.1 GHz grade of the release 1.1 function. Clocks, modes, ports, outline and layers are those of
# the 1.0 GHz part; the core period, the port budgets of the core-clock links and the macro power scale
# with the frequency, because the neighbours are closed at the same grade.

[timing]
max_delay_ns = 0.909                # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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
input_ns = [0.05, 0.364]            # 40% of the period, as 400 ps of 1.0 ns
output_ns = [0.0, 0.409]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.05, 0.364]
output_ns = [0.0, 0.409]            # 45% of the period, as 450 ps of 1.0 ns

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
macro_mw = { fakeram7_256x32 = 2.2, fakeregfile_128x64 = 2.2 }   # 2 mW at 1.0 GHz, scaled to 1.1 GHz

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# OUTLINE
# The 1.0 GHz part's outline: 292.700 x 76.175 um (22,296.4 um2).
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
