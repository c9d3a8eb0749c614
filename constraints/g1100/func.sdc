# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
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
# Functional use holds both scan controls low (Hinojosa-VRS interface, Ports).
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Inputs are held from 0 ps, not the 50 ps that functional use allows, because the shift mode times the
# same paths from 0 and placement repairs hold against this mode alone.

# CLK: RAY, BRICK AND SAMPLE LINKS
set link_inputs [get_ports {ray_valid ray_eop ray_eob ray_data[*] brick_valid brick_eop brick_eob brick_data[*] smp_ready}]
set link_outputs [get_ports {ray_ready brick_ready smp_valid smp_eop smp_eob smp_data[*]}]
set_input_delay -max 364 {*}$core_edge $link_inputs
set_input_delay -min 0 {*}$core_edge $link_inputs
set_output_delay -max 409 {*}$core_edge $link_outputs
set_output_delay -min 0 {*}$core_edge $link_outputs

# HCLK: AHB-LITE SLAVE AND INTERRUPT
set ahb_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hburst[*] hprot[*] hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay -max 1000 {*}$fabric_edge $ahb_inputs
set_input_delay -min 0 {*}$fabric_edge $ahb_inputs
set_output_delay -max 1000 {*}$fabric_edge $ahb_outputs
set_output_delay -min 0 {*}$fabric_edge $ahb_outputs

# SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -max 3000 {*}$core_edge [get_ports {scan_en scan_mode}]
set_input_delay -min 0 {*}$core_edge [get_ports {scan_en scan_mode}]
set_input_delay -max 3000 {*}$core_edge $core_scan_in
set_input_delay -min 0 {*}$core_edge $core_scan_in
set_output_delay -max 3000 {*}$core_edge $core_scan_out
set_output_delay -min 0 {*}$core_edge $core_scan_out
set_input_delay -max 3000 {*}$fabric_edge [get_ports {scan_in[15]}]
set_input_delay -min 0 {*}$fabric_edge [get_ports {scan_in[15]}]
set_output_delay -max 3000 {*}$fabric_edge [get_ports {scan_out[15]}]
set_output_delay -min 0 {*}$fabric_edge [get_ports {scan_out[15]}]

# Scan data moves only in shift, at a tenth of the core rate, so its 3 ns budget spans four core cycles.
set_multicycle_path 4 -setup -from [get_ports {scan_in[*]}]
# The hold check of the four-cycle scan input path stays on the launching edge.
set_multicycle_path 3 -hold -from [get_ports {scan_in[*]}]
# Scan data moves only in shift, at a tenth of the core rate, so its 3 ns budget spans four core cycles.
set_multicycle_path 4 -setup -to [get_ports {scan_out[*]}]
# The hold check of the four-cycle scan output path stays on the launching edge.
set_multicycle_path 3 -hold -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]

# Both resets pass two flops of each clock before use, so they are bounded by one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The reset synchronizers take the edge at any time, so the resets have no hold requirement.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLK AND HCLK CROSSINGS
# Core to fabric: synchronizers and held words only, bounded by one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core: synchronizers and held words only, bounded by one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Core to fabric: the clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core: the clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
