foreach name {BLOCK_DEF BLOCK_SPEF BLOCK_SDC BLOCK_CORNER PLATFORM_DIR SLACK_OUT ARRIVAL_OUT} {
  if {![info exists ::env($name)]} {
    puts "block_slack: FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(BLOCK_CORNER)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] port_slack.tcl]

# LAYOUT AND LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_128x64.lef

suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(BLOCK_DEF)
read_spef $::env(BLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# A diagnostic run sets the derates to 1.0, to separate their share of a difference from the model's own.
if {[info exists ::env(BLOCK_UNDERATED)]} {
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
    set_timing_derate -$side -cell_delay 1.0 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
  }
}

# REFERENCE PINS
# The port budgets of each clock count from its reference pin. The context needs that pin's early and late
# clock arrival to place the same budgets at the block's clock pin.
set channel [open $::env(ARRIVAL_OUT) w]
puts $channel "clock\tpin\tearly\tlate"
foreach {clock edge} [list clk $::core_edge hclk $::fabric_edge] {
  set pin [lindex $edge [expr {[lsearch -exact $edge -reference_pin] + 1}]]
  puts $channel [format "%s\t%s\t%.2f\t%.2f" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $channel

# PORTS
write_port_slack $::env(SLACK_OUT)
puts "block_slack: $corner written to $::env(SLACK_OUT)"
