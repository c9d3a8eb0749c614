proc fail {message} {
  puts "spare_wire_delay: FAIL: $message"
  exit 1
}

foreach name {WIRE_DEF WIRE_SPEF WIRE_SDC WIRE_CORNER WIRE_PINS WIRE_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {WIRE_DEF WIRE_SPEF WIRE_SDC WIRE_PINS} {
  if {![file isfile $::env($name)]} { fail "no file at $::env($name)" }
}
set corner $::env(WIRE_CORNER)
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
read_def $::env(WIRE_DEF)
read_spef $::env(WIRE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WIRE_SDC)
set_propagated_clock [all_clocks]

# PATH POINTS
# An output pin carries the whole capacitance of its net, wire and pins, in fF; other points carry none.
set list [open $::env(WIRE_PINS)]
set out [open $::env(WIRE_OUT) w]
puts $out "endpoint\tstep\tpin\tcell\tarrival_ps\tslew_ps\tload_ff\tslack_ps"
set count 0
foreach name [split [string trim [read $list]] "\n"] {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} { fail "no pin $name" }
  set path [lindex [sta::find_timing_paths -to $endpoint -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { fail "no setup path to $name" }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "$name is not timed" }
  set step 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set load 0.0
    set cell -
    if {![$pin is_top_level_port]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[sta::pin_direction $pin] eq "output"} {
        set load [expr {[sta::Net_capacitance [get_nets -of_objects $pin] [sta::cmd_scene] max] * 1e15}]
      }
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    puts $out [format "%s\t%d\t%s\t%s\t%.2f\t%.2f\t%.3f\t%.2f" $name $step [get_full_name $pin] $cell \
      [get_property $point arrival] [expr {max($rise, $fall)}] $load $slack]
    incr step
  }
  incr count
}
close $list
close $out
puts "spare_wire_delay: $count endpoints at $corner"
puts "SPARE WIRE DELAY END"
