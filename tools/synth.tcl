set out_dir [lindex $argv 0]
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The first library sets the units (ps, fF), so the SS cells go ahead of the macros' typical views.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# The list bars DFFHQx4, which has no scan twin, so every register maps to DFFHQN.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Sign-off pairs registers with the RTL by name, so none is dropped, joined or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(DESIGN_NAME) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_NAME)

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC_FILES) {
  read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

# The wrappers' ICG cells stay as instantiated, the always-enabled ones included.
set clock_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates] == 0} {
  puts "ERROR: no instantiated clock gate found"
  exit 1
}
set_dont_touch $clock_gates

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/$::env(DESIGN_NAME).v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt
report_results
