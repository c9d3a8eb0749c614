# Setup and hold through the cells that an ECO added, for one corner of the functional mode. Run in
# openroad with ECO_DEF, ECO_SPEF, ECO_SDC, ECO_PREFIX, ECO_CORNER (SS, TT or FF) and PLATFORM_DIR, and
# optionally ECO_FROM, a pattern of registers whose paths through the added cells are reported too.

proc fail {message} {
  puts "eco_paths: FAIL: $message"
  exit 1
}

foreach name {ECO_DEF ECO_SPEF ECO_SDC ECO_PREFIX ECO_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(ECO_CORNER)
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
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# PATHS
set outputs [get_pins -quiet $::env(ECO_PREFIX)*/Y]
if {![llength $outputs]} { fail "no cell named $::env(ECO_PREFIX)*" }
puts "eco_paths: [llength $outputs] added cells at $corner"
foreach delay {max min} {
  set paths [sta::find_timing_paths -through $outputs -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { fail "no $delay path through the added cells" }
  set worst [lindex $paths 0]
  puts [format "eco_paths: %s %s worst %.1f ps over %d ends, %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $worst slack] [llength $paths] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}
# The registers whose outputs the patch carries to new places, if named
if {[info exists ::env(ECO_FROM)]} {
  set starts [get_cells -quiet $::env(ECO_FROM)]
  if {![llength $starts]} { fail "no cell matches $::env(ECO_FROM)" }
  foreach delay {max min} {
    set worst [lindex [sta::find_timing_paths -from $starts -through $outputs -path_delay $delay -sort_by_slack] 0]
    if {$worst eq ""} { fail "no $delay path from $::env(ECO_FROM) through the added cells" }
    puts [format "eco_paths: %s %s from %s %.1f ps, %s -> %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      $::env(ECO_FROM) [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
}
report_checks -through $outputs -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "eco_paths: END"
