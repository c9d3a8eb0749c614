# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# MODE
# Shift: every scan flop takes SI, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# CLK: CHAINS 0 TO 14 AND LINKS
set core_inputs [get_ports {ray_valid ray_eop ray_eob ray_data[*] brick_valid brick_eop brick_eob brick_data[*] smp_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {ray_ready brick_ready smp_valid smp_eop smp_eob smp_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -max 3000 {*}$core_edge $core_inputs
set_input_delay -min 0 {*}$core_edge $core_inputs
set_output_delay -max 3000 {*}$core_edge $core_outputs
set_output_delay -min 0 {*}$core_edge $core_outputs

# HCLK: CHAIN 15 AND AHB-LITE
set fabric_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hburst[*] hprot[*] hwdata[*] scan_in[15]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[15]}]
set_input_delay -max 3000 {*}$fabric_edge $fabric_inputs
set_input_delay -min 0 {*}$fabric_edge $fabric_inputs
set_output_delay -max 3000 {*}$fabric_edge $fabric_outputs
set_output_delay -min 0 {*}$fabric_edge $fabric_outputs

# RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]

# The tester holds both resets inactive while shifting, so they keep the functional bound of one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The tester holds both resets inactive while shifting, so they have no hold requirement.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLK AND HCLK CROSSINGS
# Core to fabric: synchronizers and held words only, bounded by one core period as in functional use.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core: synchronizers and held words only, bounded by one core period as in functional use.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Core to fabric: the tester runs the clocks apart, so a hold check has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core: the tester runs the clocks apart, so a hold check has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
