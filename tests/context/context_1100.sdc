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

# The view's arcs carry the block's derates already, and its clock-to-output arcs are late ones. The view
# names the early derate that gives the block's early output arrivals.
set_timing_derate -early -cell_delay $::block_early_derate [get_lib_cells */vrs_sampler]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */vrs_sampler]

# MODE
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The block's budgets count from the clock arrival at its reference register, and the model's arcs from the
# block's clock pin. Every budget is moved by that arrival, the late one for -max and the early one for -min,
# as OpenSTA takes them at the reference pin.
proc input_budget {clock side delay} {
  expr {$side eq "max" ? $delay + $::reference($clock,late) : $delay + $::reference($clock,early)}
}
proc output_budget {clock side delay} {
  expr {$side eq "max" ? $delay - $::reference($clock,late) : $delay - $::reference($clock,early)}
}

# CLK: RAY, BRICK AND SAMPLE LINKS
set link_inputs [get_ports {ray_valid ray_eop ray_eob ray_data[*] brick_valid brick_eop brick_eob brick_data[*] smp_ready}]
set link_outputs [get_ports {ray_ready brick_ready smp_valid smp_eop smp_eob smp_data[*]}]
set_input_delay -max [input_budget clk max 364] -clock clk $link_inputs
set_input_delay -min [input_budget clk min 0] -clock clk $link_inputs
set_output_delay -max [output_budget clk max 409] -clock clk $link_outputs
set_output_delay -min [output_budget clk min 0] -clock clk $link_outputs

# HCLK: AHB-LITE SLAVE AND INTERRUPT
set ahb_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hburst[*] hprot[*] hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay -max [input_budget hclk max 1000] -clock hclk $ahb_inputs
set_input_delay -min [input_budget hclk min 0] -clock hclk $ahb_inputs
set_output_delay -max [output_budget hclk max 1000] -clock hclk $ahb_outputs
set_output_delay -min [output_budget hclk min 0] -clock hclk $ahb_outputs

# SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -max [input_budget clk max 3000] -clock clk [get_ports {scan_en scan_mode}]
set_input_delay -min [input_budget clk min 0] -clock clk [get_ports {scan_en scan_mode}]
set_input_delay -max [input_budget clk max 3000] -clock clk $core_scan_in
set_input_delay -min [input_budget clk min 0] -clock clk $core_scan_in
set_output_delay -max [output_budget clk max 3000] -clock clk $core_scan_out
set_output_delay -min [output_budget clk min 0] -clock clk $core_scan_out
set_input_delay -max [input_budget hclk max 3000] -clock hclk [get_ports {scan_in[15]}]
set_input_delay -min [input_budget hclk min 0] -clock hclk [get_ports {scan_in[15]}]
set_output_delay -max [output_budget hclk max 3000] -clock hclk [get_ports {scan_out[15]}]
set_output_delay -min [output_budget hclk min 0] -clock hclk [get_ports {scan_out[15]}]

# Scan data moves only in shift, so its 3 ns budget spans four core cycles and the hold check stays on the
# launching edge.
set_multicycle_path 4 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 3 -hold -from [get_ports {scan_in[*]}]
set_multicycle_path 4 -setup -to [get_ports {scan_out[*]}]
set_multicycle_path 3 -hold -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]

# Both resets pass two flops of each clock before use and have no hold requirement.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLK AND HCLK CROSSINGS
# Synchronizers and held words only, bounded by one core period, with no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
