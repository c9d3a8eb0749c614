create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 400 -clock clk [get_ports {ray_valid ray_data* brick_valid brick_data* smp_ready}]
set_output_delay 450 -clock clk [get_ports {ray_ready brick_ready smp_valid smp_data*}]
