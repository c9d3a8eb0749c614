proc fail {message} {
  puts "clock_arrivals: FAIL: $message"
  exit 1
}

foreach name {ARRIVALS_DEF ARRIVALS_SDC ARRIVALS_CORNER ARRIVALS_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {ARRIVALS_DEF ARRIVALS_SDC} {
  if {![file isfile $::env($name)]} { fail "no file at $::env($name)" }
}
set spef [expr {[info exists ::env(ARRIVALS_SPEF)] ? $::env(ARRIVALS_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} { fail "no file at $spef" }
set corner $::env(ARRIVALS_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(ARRIVALS_OUT)
file mkdir [file dirname $out]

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
read_def $::env(ARRIVALS_DEF)

set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]

# A diagnostic run takes the macro clock buffers of the clock tree stage's hook off the tree, in this
# session only, to time the tree as the tree builder loaded it. A SPEF would keep their wires.
if {[info exists ::env(ARRIVALS_WITHOUT_MACRO_BUFFERS)]} {
  if {$spef ne ""} { fail "ARRIVALS_WITHOUT_MACRO_BUFFERS needs the placement estimate" }
  set detached 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    [$inst findITerm A] disconnect
    incr detached
  }
  if {!$detached} { fail "no macro clock buffer found" }
  puts "clock_arrivals: $detached macro clock buffers taken off the tree"
}

# PARASITICS
# Without a SPEF every stage is timed from the same placement estimate, with the flow's own wire values.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "spef [file tail $spef]"
} else {
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_arrivals: [file tail $::env(ARRIVALS_DEF)] at $corner, $parasitics"

proc is_memory {cell} {
  string match fake* [get_property $cell ref_name]
}

proc middle {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
  list $early $late
}

# CLOCK PATHS
# Each sink is traced back through buffers, inverters and clock gates to its port. A gate is left by its
# clock pin, any other cell by its one input.
set ::driver_of {}
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set key [get_full_name $net]
  if {[dict exists $::driver_of $key]} { return [dict get $::driver_of $key] }
  set driver ""
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver [get_cells -of_objects $candidate]
  }
  dict set ::driver_of $key $driver
  return $driver
}

proc cell_input {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[string match ICG* [get_property $cell ref_name]]} {
    foreach pin $inputs {
      if {[get_property $pin lib_pin_name] eq "CLK"} { return $pin }
    }
  }
  if {[llength $inputs] != 1} { return "" }
  return [lindex $inputs 0]
}

set ::tree {}
proc clock_chain {pin} {
  set chain {}
  while {1} {
    set cell [clock_driver $pin]
    if {$cell eq ""} break
    set name [get_full_name $cell]
    if {$name in $chain} { fail "clock loop at $name" }
    set chain [linsert $chain 0 $name]
    if {![dict exists $::tree $name]} {
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] x y
      set arrival [middle $output]
      dict set ::tree $name [list [get_property $cell ref_name] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [expr {$arrival eq "" ? "-" : [format %.2f [lindex $arrival 1]]}]]
    }
    set pin [cell_input $cell]
    if {$pin eq ""} break
  }
  return $chain
}

# SINKS
# Arrivals are taken before any path search. Register clock pins come from all_registers; the macros'
# clock pins from their Liberty, since a write clock without an output arc is no register clock pin.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[is_memory $cell]} continue
  dict set sinks [get_full_name $pin] [list $pin register]
}
foreach cell [get_cells -hierarchical *] {
  if {![is_memory $cell]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} { dict set sinks [get_full_name $pin] [list $pin macro] }
  }
}
if {![dict size $sinks]} { fail "no clock sinks found" }

set channel [open ${out}_sinks.tsv w]
puts $channel "clock\tpin\tkind\tearly\tlate\tdepth\tgated\tchain"
set missing 0
dict for {name entry} $sinks {
  lassign $entry pin kind
  set arrival [middle $pin]
  set clocks [get_property $pin clocks]
  if {$arrival eq "" || ![llength $clocks]} {
    incr missing
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set chain [clock_chain $pin]
  set gated 0
  foreach cell $chain {
    if {[string match ICG* [lindex [dict get $::tree $cell] 0]]} { set gated 1 }
  }
  puts $channel [format "%s\t%s\t%s\t%.2f\t%.2f\t%d\t%d\t%s" $clock $name $kind {*}$arrival [llength $chain] $gated \
    [join $chain ,]]
}
close $channel

set channel [open ${out}_tree.tsv w]
puts $channel "cell\tmaster\tx\ty\tlate"
dict for {name entry} $::tree {
  puts $channel [join [concat [list $name] $entry] \t]
}
close $channel
puts "clock_arrivals: [dict size $sinks] sinks, $missing without an arrival, [dict size $::tree] clock cells"

# REGISTER PATHS
# The worst setup path of every endpoint, between two clock pins of one clock.
set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { fail "no setup paths" }
set channel [open ${out}_paths.tsv w]
puts $channel "launch\tcapture\tslack"
set pairs 0
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[$start is_top_level_port] || [$end is_top_level_port]} continue
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {$start_clock eq "" || $end_clock eq "" || [get_full_name $start_clock] ne [get_full_name $end_clock]} continue
  puts $channel [format "%s\t%s\t%.2f" [get_full_name [get_cells -of_objects $start]] \
    [get_full_name [get_cells -of_objects $end]] [get_property $path_end slack]]
  incr pairs
}
close $channel
puts "clock_arrivals: [llength $ends] setup endpoints, $pairs within one clock between cells"

# FOCUS REGISTERS
# The worst setup path into and out of each named register.
if {[info exists ::env(ARRIVALS_FOCUS)]} {
  foreach name $::env(ARRIVALS_FOCUS) {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { fail "no cell $name" }
    foreach {side option} {into -to out_of -from} {
      set found [sta::find_timing_paths $option $cell -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $found]} {
        puts "focus $side $name: no path"
        continue
      }
      set path_end [lindex $found 0]
      puts [format "focus %s %s: slack %.1f ps, %s -> %s" $side $name [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}
puts "clock_arrivals: END"
