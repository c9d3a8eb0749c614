# Setup and hold slack at named pins and ports of one layout at one corner, for one mode. Run in openroad
# with SLACK_DEF, SLACK_SPEF, SLACK_SDC, SLACK_CORNER, SLACK_PINS (a file, one pin or port a line),
# SLACK_OUT and PLATFORM_DIR.

proc fail {message} {
  puts "endpoint_slack: FAIL: $message"
  exit 1
}

foreach name {SLACK_DEF SLACK_SPEF SLACK_SDC SLACK_CORNER SLACK_PINS SLACK_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {SLACK_DEF SLACK_SPEF SLACK_SDC SLACK_PINS} {
  if {![file isfile $::env($name)]} { fail "no file at $::env($name)" }
}
set corner $::env(SLACK_CORNER)
set platform $::env(PLATFORM_DIR)

# LAYOUT AND LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_128x64.lef

suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*]]
    if {![llength $found]} { fail "no $family $vt library at $corner" }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(SLACK_DEF)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# SLACK
set list [open $::env(SLACK_PINS)]
set out [open $::env(SLACK_OUT) w]
puts $out "pin\tsetup_ps\thold_ps"
set count 0
foreach name [split [string trim [read $list]] "\n"] {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { fail "no pin or port $name" }
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "$name is not timed"
  }
  puts $out [format "%s\t%.1f\t%.1f" $name $setup $hold]
  incr count
}
close $list
close $out
puts "endpoint_slack: $count pins at $corner"
puts "ENDPOINT SLACK END"
