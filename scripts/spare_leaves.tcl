# Clock arrival and hold slack of the registers on the clk leaf nets that carry spare flops, for one
# layout at one corner in the functional mode. Run in openroad with LEAVES_DEF, LEAVES_SPEF, LEAVES_SDC,
# LEAVES_CORNER, LEAVES_NETS (a spare list, whose clock_net column names the nets), LEAVES_OUT and PLATFORM_DIR.

proc fail {message} {
  puts "spare_leaves: FAIL: $message"
  exit 1
}

foreach name {LEAVES_DEF LEAVES_SPEF LEAVES_SDC LEAVES_CORNER LEAVES_NETS LEAVES_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {LEAVES_DEF LEAVES_SPEF LEAVES_SDC LEAVES_NETS} {
  if {![file isfile $::env($name)]} { fail "no file at $::env($name)" }
}
set corner $::env(LEAVES_CORNER)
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
read_def $::env(LEAVES_DEF)
read_spef $::env(LEAVES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAVES_SDC)
set_propagated_clock [all_clocks]

# Registers whose inputs are all untimed (synchronizers, for one) give no slack.
proc slack_text {slack} {
  expr {$slack eq "" ? "-" : [format %.1f $slack]}
}

# LEAF NETS
set nets {}
set list [open $::env(LEAVES_NETS)]
foreach line [split [read $list] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] < 8 || [string match #* $line] || [lindex $fields 0] eq "instance"} continue
  set net [lindex $fields 7]
  if {$net ne "-" && $net ni $nets} { lappend nets $net }
}
close $list
if {![llength $nets]} { fail "$::env(LEAVES_NETS) names no clock net" }

# Arrivals of the release's own registers on each net, the spares left out, and the worst hold and setup
# slack into them.
set out [open $::env(LEAVES_OUT) w]
puts $out "net\tregisters\tarrival_min_ps\tarrival_max_ps\thold_ps\tsetup_ps\tspare_arrival_ps"
foreach name $nets {
  set net [get_nets $name]
  if {$net eq ""} { fail "no net $name" }
  set early {}
  set late {}
  set hold ""
  set setup ""
  set registers 0
  set spares {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    if {[string match spare_* [get_full_name $cell]]} {
      lappend spares [get_property $pin arrival_max_rise]
      continue
    }
    incr registers
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    foreach data [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $data lib_pin_name] ni {D SI}} continue
      foreach side {min max} {
        set path [lindex [find_timing_paths -to $data -path_delay $side] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$side eq "min" && ($hold eq "" || $slack < $hold)} { set hold $slack }
        if {$side eq "max" && ($setup eq "" || $slack < $setup)} { set setup $slack }
      }
    }
  }
  if {!$registers} { fail "$name carries no register of the release" }
  set spare_text [expr {[llength $spares] ? [join [lmap arrival $spares {format %.1f $arrival}] ,] : "-"}]
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%s\t%s\t%s" $name $registers [tcl::mathfunc::min {*}$early] \
    [tcl::mathfunc::max {*}$late] [slack_text $hold] [slack_text $setup] $spare_text]
}
close $out
puts "spare_leaves: [llength $nets] leaf nets at $corner"
puts "SPARE LEAVES END"
