# Margins of the routed block by path class, for one mode at one corner. Run in openroad with
# CLOSURE_DEF, CLOSURE_SPEF, CLOSURE_SDC, CLOSURE_MODE, CLOSURE_CORNER (SS, TT or FF) and PLATFORM_DIR.

proc fail {message} {
  puts "closure_report: FAIL: $message"
  exit 1
}

foreach name {CLOSURE_DEF CLOSURE_SPEF CLOSURE_SDC CLOSURE_MODE CLOSURE_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {CLOSURE_DEF CLOSURE_SPEF CLOSURE_SDC} {
  if {![file isfile $::env($name)]} { fail "no file at $::env($name)" }
}
set corner $::env(CLOSURE_CORNER)
set mode $::env(CLOSURE_MODE)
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
read_def $::env(CLOSURE_DEF)
read_spef $::env(CLOSURE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLOSURE_SDC)

# OpenSTA passes no clock through a clock gate whose SE is held at 1, which would leave most registers
# unclocked in shift. The scan enable is held at the scan flops instead, and the gates' SE left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {![llength $scan_enables]} { fail "no scan flops found" }
  set_case_analysis 1 $scan_enables
  puts "shift: scan enable held at [llength $scan_enables] scan flops, the clock gates' SE left free"
}
set_propagated_clock [all_clocks]

# PATH CLASSES
# First match wins. Names are the flat netlist's, with the unit's instance path in front.
set classes {
  crossings  {start_clock ne end_clock}                 "clk and hclk crossings (max delay)"
  resets     {[regexp {^(rst_n|hresetn)$} start]}        "reset inputs (max delay)"
  ahb        {end_clock eq "hclk"}                      "AHB and fabric registers"
  inputs     {[regexp {^(ray|brick)_} start]}            "ray and brick inputs"
  ready_in   {start eq "smp_ready"}                     "sample ready input"
  outputs    {[regexp {^(smp_|ray_ready|brick_ready)} end]} "sample and ready outputs"
  bank_read  {[regexp {^u_path\..*u_mem/} start]}        "bank macro read to its read register"
  queue_read {[regexp {^u_ray_queue\..*u_mem/} start]}   "queue register file read"
  macro_in   {[regexp {u_mem/} end]}                    "macro address and write data"
  recip      {[regexp {\.u_recip\.} end]}               "reciprocal divider"
  lane       {[regexp {^u_march\.g_lane} end]}           "lane loop and compaction mux"
  setup      {[regexp {^u_march\.u_setup\.} end]}       "ray setup products"
  march      {[regexp {^u_march\.} end]}                 "occupancy, arbiter, G0 and terminator queue"
  lerps      {[regexp {^u_path\.u_group} end]}           "x and y lerps after the bank read"
  interp     {[regexp {^u_path\.(u_interp|g_field)} end]} "z lerp and interpolator"
  gather     {[regexp {^u_path\.u_addr} end]}            "gather address"
  sender     {[regexp {^u_path\.} end]}                  "field pipeline, output FIFO and sample sender"
  other      {1}                                        "ray receiver, queue, brick receiver and control"
}

proc path_class {start end start_clock end_clock} {
  foreach {key test label} $::classes {
    set expression [string map [list start_clock "\$start_clock" end_clock "\$end_clock" start "\$start" end "\$end"] $test]
    if {[expr $expression]} { return $key }
  }
}

proc object_name {object} {
  if {$object eq "" || $object eq "NULL"} { return "" }
  return [get_full_name $object]
}

# The register file's view has no macro flag, so the memories are known by their masters.
proc is_memory {cell} {
  string match fake* [get_property $cell ref_name]
}

# CLOCK ARRIVALS
# Taken before any path search, since a pin query afterwards can free the paths found. Each clock pin's
# arrival is {early late}; a register's is taken midway. Macros and clock gates are no registers here.
set clock_pins {}
set register_slew 0.0
set slew_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  dict set clock_pins [get_full_name $cell] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [is_memory $cell] [lindex [get_property $pin clocks] 0] [get_property $pin slew_max] [get_full_name $pin]]
}
set macro_pins {}
foreach cell [get_cells -hierarchical *] {
  if {![is_memory $cell]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    lappend macro_pins [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
      [get_full_name [lindex [get_property $pin clocks] 0]] [get_property $pin slew_max]]
    dict set clock_pins [get_full_name $cell] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] 1 \
      [lindex [get_property $pin clocks] 0] [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set middle {}
set arrivals {}
set unclocked 0
dict for {cell entry} $clock_pins {
  lassign $entry early late is_macro clock slew
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    dict unset clock_pins $cell
    continue
  }
  if {$is_macro} continue
  set arrival [expr {($early + $late) / 2.0}]
  dict set middle $cell $arrival
  dict lappend arrivals [get_full_name $clock] $arrival
  if {$slew > $register_slew} {
    set register_slew $slew
    set slew_pin [lindex $entry 5]
  }
}

# Logic depth and the share of wire delay on one path. An instance's input pin closes a wire, its output
# pin a cell. A path that starts at a register or macro output counts from that instance's clock pin.
# Threshold flavour of a cell by its master's suffix; macros and anything else count as other.
proc vt_of {cell} {
  set master [get_property $cell ref_name]
  foreach {suffix flavour} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
    if {[string match *$suffix $master]} { return $flavour }
  }
  return other
}

proc path_shape {path_end side} {
  set ::path_vt {}
  set points [get_property $path_end points]
  set first_pin [get_property [lindex $points 0] pin]
  set previous [get_property [lindex $points 0] arrival]
  set cells 0
  set wire 0.0
  set total 0.0
  if {![$first_pin is_top_level_port]} {
    set cell [get_full_name [get_cells -of_objects $first_pin]]
    if {[dict exists $::clock_pins $cell]} {
      set launch [lindex [dict get $::clock_pins $cell] [expr {$side eq "max" ? 1 : 0}]]
      set total [expr {$previous - $launch}]
    }
    incr cells
    dict incr ::path_vt [vt_of [get_cells -of_objects $first_pin]]
  }
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set total [expr {$total + $step}]
    if {![$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $step}]
      } else {
        incr cells
        dict incr ::path_vt [vt_of [get_cells -of_objects $pin]]
      }
    }
    set previous $arrival
  }
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  return [list $cells $share $total]
}

proc ends_of {side args} {
  sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack {*}$args
}

proc path_cell {pin} {
  if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} { return "" }
  get_full_name [get_cells -of_objects $pin]
}

proc describe {path_end side} {
  set start [object_name [get_property $path_end startpoint]]
  set end [object_name [get_property $path_end endpoint]]
  lassign [path_shape $path_end $side] cells share total
  set vt {}
  foreach flavour {SLVT LVT RVT} {
    lappend vt [expr {[dict exists $::path_vt $flavour] ? [dict get $::path_vt $flavour] : 0}]
  }
  # Skew: the capture register's clock arrival less the launch register's, midway between early and late
  set skew "-"
  set launch_cell [path_cell [get_property $path_end startpoint]]
  set capture_cell [path_cell [get_property $path_end endpoint]]
  if {[dict exists $::middle $launch_cell] && [dict exists $::middle $capture_cell]} {
    set skew [format %+.1f [expr {[dict get $::middle $capture_cell] - [dict get $::middle $launch_cell]}]]
  }
  format "%8.1f ps  %3d cells (SLVT/LVT/RVT %s)  skew %s ps  wire %4.1f%% of %6.1f ps  %s -> %s" \
    [get_property $path_end slack] $cells [join $vt /] $skew $share $total $start $end
}

puts "CLOSURE mode $mode corner $corner"

# SETUP BY CLASS
set setup_ends [ends_of max]
if {![llength $setup_ends]} { fail "no setup paths" }
set worst {}
set count {}
set near {}
set early 0.0
set late 0.0
set pairs 0
foreach path_end $setup_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [object_name [get_property $path_end startpoint_clock]]
  set end_clock [object_name [get_property $path_end endpoint_clock]]
  set key [path_class [object_name $start] [object_name $end] $start_clock $end_clock]
  dict incr count $key
  if {[get_property $path_end slack] < 50.0} { dict incr near $key }
  if {![dict exists $worst $key]} { dict set worst $key [describe $path_end max] }

  # Skew on timed paths: capture arrival minus launch arrival, between registers of one clock.
  if {$start_clock ne $end_clock || [$start is_top_level_port] || [$end is_top_level_port]} continue
  set launch [get_full_name [get_cells -of_objects $start]]
  set capture [get_full_name [get_cells -of_objects $end]]
  if {![dict exists $middle $launch] || ![dict exists $middle $capture]} continue
  set skew [expr {[dict get $middle $capture] - [dict get $middle $launch]}]
  set early [expr {min($early, $skew)}]
  set late [expr {max($late, $skew)}]
  incr pairs
}
puts "setup endpoints [llength $setup_ends], worst [format %.1f [get_property [lindex $setup_ends 0] slack]] ps"
foreach {key test label} $::classes {
  if {![dict exists $worst $key]} {
    puts [format "setup %-10s %-48s no endpoints" $key $label]
    continue
  }
  set within [expr {[dict exists $near $key] ? [dict get $near $key] : 0}]
  puts [format "setup %-10s %-48s %5d ends, %4d within 50 ps, worst %s" $key $label [dict get $count $key] $within \
    [dict get $worst $key]]
}

# HOLD
set hold_ends [ends_of min]
if {![llength $hold_ends]} { fail "no hold paths" }
set within 0
foreach path_end $hold_ends {
  if {[get_property $path_end slack] < 10.0} { incr within }
}
puts "hold endpoints [llength $hold_ends], $within within 10 ps"
foreach path_end [lrange $hold_ends 0 2] {
  puts "hold [describe $path_end min]"
}

# CLOCK TREE
foreach {name values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $name $mean
  puts [format "clock %-5s registers %5d mean arrival %6.1f ps, spread %6.1f to %6.1f ps" $name [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "clock pin slew at the registers worst %.1f ps at %s" $register_slew $slew_pin]
puts "clock pins without an arrival in this mode: $unclocked"
puts [format "clock skew on %d register paths: capture %+.1f to %+.1f ps against launch" $pairs $early $late]
foreach entry $macro_pins {
  lassign $entry pin early late clock slew
  if {![string is double -strict $late] || abs($late) > 1e6} continue
  set arrival [expr {($early + $late) / 2.0}]
  puts [format "macro clock %-48s %6.1f ps, %+6.1f ps against the %s registers, slew %.1f ps" $pin $arrival \
    [expr {$arrival - [dict get $means $clock]}] $clock $slew]
}
# PORT TRANSITIONS
# The transition at each port with the SDC's drivers and loads, clocks aside.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach direction {input output} {
  set worst 0.0
  set worst_port ""
  foreach port [get_ports -filter "direction == $direction"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} continue
    set slew [get_property $port slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set worst_port $name
    }
  }
  puts [format "port transition, %s: worst %.1f ps at %s" $direction $worst $worst_port]
}
puts "CLOSURE END"
