set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(start)" {1e+07 0.25}
set "::so::activity(addr\[0\])" {1e+08 0.5}
set "::so::activity(addr\[1\])" {5e+07 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_ctrl.u_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_ctrl.u_gate.u_icg.ENA)" {1e+07 0.25}
set "::so::activity(u_ctrl.u_gate.u_icg.GCLK)" {5e+08 0.125}
set "::so::activity(u_ctrl.count\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_ctrl.count\[0\]\$_DFF_P_.D)" {5e+08 0.5}
set "::so::activity(u_ctrl.count\[0\]\$_DFF_P_.QN)" {5e+08 0.5}
set "::so::activity(u_ctrl.count\[1\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_ctrl.count\[1\]\$_DFF_P_.D)" {2.5e+08 0.5}
set "::so::activity(u_ctrl.count\[1\]\$_DFF_P_.QN)" {2.5e+08 0.5}
set "::so::activity(u_ctrl.held\[0\]\$_DFFE_PP_.CLK)" {5e+08 0.125}
set "::so::activity(u_ctrl.held\[0\]\$_DFFE_PP_.D)" {1e+07 0.5}
set "::so::activity(u_ctrl.held\[0\]\$_DFFE_PP_.QN)" {1e+07 0.5}
set "::so::activity(u_mem.access_q\$_SDFF_PP0_.CLK)" {2e+09 0.5}
set "::so::activity(u_mem.access_q\$_SDFF_PP0_.D)" {1e+07 0.25}
set "::so::activity(u_mem.access_q\$_SDFF_PP0_.QN)" {1e+07 0.75}
set "::so::activity(u_access_inv.A)" {1e+07 0.75}
set "::so::activity(u_access_inv.Y)" {1e+07 0.25}
set "::so::activity(u_mem.u_ram.clk)" {2e+09
set "::so::activity(u_mem.u_ram.ce_in)" {1e+07 0.25}
set "::so::activity(u_mem.u_ram.we_in)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
