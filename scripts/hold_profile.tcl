# Hold slack at each endpoint below PROFILE_LIMIT (ps), with its place, for one mode at one corner. Run in
# openroad with PROFILE_DEF, PROFILE_SPEF, PROFILE_SDC, PROFILE_MODE, PROFILE_CORNER, PROFILE_LIMIT,
# PROFILE_OUT and PLATFORM_DIR.

proc fail {message} {
  puts "hold_profile: FAIL: $message"
  exit 1
}

foreach name {PROFILE_DEF PROFILE_SPEF PROFILE_SDC PROFILE_MODE PROFILE_CORNER PROFILE_LIMIT PROFILE_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {PROFILE_DEF PROFILE_SPEF PROFILE_SDC} {
  if {![file isfile $::env($name)]} { fail "no file at $::env($name)" }
}
set corner $::env(PROFILE_CORNER)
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
read_def $::env(PROFILE_DEF)
read_spef $::env(PROFILE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROFILE_SDC)

# The scan enable is held at the scan flops in shift, as in the closure report, so that the clock gates
# pass the clock.
if {$::env(PROFILE_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}
set_propagated_clock [all_clocks]

# ENDPOINTS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ends [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max $::env(PROFILE_LIMIT)]
set out [open $::env(PROFILE_OUT) w]
puts $out "endpoint\tslack_ps\tx_um\ty_um"
set count 0
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  if {[$pin is_top_level_port]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || $inst eq ""} { fail "no instance for [get_full_name $pin]" }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $out [format "%s\t%.1f\t%.3f\t%.3f" [get_full_name $pin] [get_property $path_end slack] $x $y]
  incr count
}
close $out
puts "hold_profile: $::env(PROFILE_MODE) at $corner, $count register endpoints below $::env(PROFILE_LIMIT) ps"
puts "HOLD PROFILE END"
