source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/clocks.tcl

# LEAF NETS OF THE REGISTER TREE
# A leaf net is driven by a buffer, reaches register clock pins and comes from its port ungated.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
  }
  if {$sinks == 0} continue
  set root [vrs_clock_root $net]
  if {$root eq ""} continue
  lassign [$driver getAvgXY] found x y
  if {!$found} { lassign [[$driver getInst] getLocation] x y }
  dict lappend leaves $root [list $net $x $y]
}

# SPARE FLOPS
# Each spare flop was a sink of the register tree. One whose leaf also clocks a clock gate, or clocks no
# register but spares, moves to the nearest leaf of its clock that clocks registers alone, since a metal
# change can add no buffer later and the spare check takes only such leaves. A leaf left with no sink goes.
proc vrs_register_leaf {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} { return 0 }
    if {![string match spare_* [$inst getName]]} { incr registers }
  }
  expr {$registers > 0}
}
set moved 0
set emptied {}
foreach spare $::vrs_spare_flops {
  set clock [$spare findITerm CLK]
  set net [$clock getNet]
  set root [vrs_clock_root $net]
  if {$root eq ""} { error "spares: [$spare getName] is not clocked from a port" }
  if {[vrs_register_leaf $net]} continue
  lassign [$spare getLocation] x y
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf leaf_net leaf_x leaf_y
    if {![vrs_register_leaf $leaf_net]} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $leaf_net; set best_distance $distance }
  }
  if {$best eq ""} { error "spares: no leaf of $root clocks registers alone" }
  $clock disconnect
  $clock connect $best
  incr moved
  dict set emptied [$net getName] $net
  puts [format "spares: %s moves from %s to %s, %.1f um away" [$spare getName] [$net getName] [$best getName] \
    [vrs_um $best_distance]]
}
set removed 0
dict for {name net} $emptied {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  set buffer [[$net getFirstOutput] getInst]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set leaves [dict map {root entries} $leaves {lsearch -all -inline -not -index 0 $entries $net}]
  incr removed
}
puts "spares: $moved of [llength $::vrs_spare_flops] spare flops moved to a leaf of registers, $removed emptied leaves removed"
foreach spare $::vrs_spare_flops { $spare setDoNotTouch 1 }

# MACRO CLOCK GATES
# Each macro's gates hang on a clock buffer of their own, driven from the net that feeds the nearest leaf
# buffer of its clock. The buffer stands beside the driver of the net that it taps, so that the tree's net
# carries only a stub and one pin, and the buffer drives the long wire to the gates. Hung on the tree's net
# directly, as in release 1.5, the wire to the gates loaded nets up to three levels above the leaves and put
# the registers below them up to 25 ps late (run 030).
proc vrs_place_beside_driver {buffer} {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} { error "the net at [$buffer getName] has no driver" }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $::env(CTS_BUF_LIST)]
set macro_taps {}
set macro_of_gate {}
foreach entry $::vrs_macro_gates {
  lassign $entry gate iterm
  dict set macro_of_gate [$gate getName] [[$iterm getInst] getName]
}
set grouped {}
foreach pin $::vrs_macro_clocks {
  dict lappend grouped [dict get $macro_of_gate [[[lindex $pin 0] getInst] getName]] $pin
}
set macro_buffers 0
dict for {inst_name pins} $grouped {
  lassign [lindex $pins 0] iterm root
  if {![dict exists $leaves $root]} { error "no leaf net of the $root tree found" }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  set name clkbuf_macro_[incr macro_buffers]_$root
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block clknet_macro_${macro_buffers}_$root]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins { [lindex $pin 0] connect $net }
  vrs_place_beside_driver $buffer
  puts [format "cts: %s gated through %s from %s, beside %s" $inst_name $name [$parent getName] [$leaf_buffer getName]]
  lappend macro_taps [list $inst_name [list [$buffer findITerm A]]]
}
global_connect
detailed_placement

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_restitch.tcl

# PORT BUDGETS AGAINST THE BUILT TREE
# SDC_FILE is unset in this stage, so the flow's constraints come by a name of our own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK LEAD
# The macros need 50 ps of hold on every input, and their inputs and outputs have more than half a period
# of setup to spare. Each macro's gates therefore move up the tree a level at a time while that raises the
# worst hold slack at its pins and leaves them MACRO_SETUP_RESERVE of setup, until hold meets the margin
# without hold buffers, and at most MACRO_CLIMB_LEVELS levels. The slack at the macro pins counts the gate's
# delay. A gate climbs only nets of the register tree that come from the port ungated, and its buffer moves
# beside each new net's driver.
proc vrs_macro_slacks {inst_name} {
  set hold ""
  set setup ""
  foreach pin [get_pins -quiet "$inst_name/*"] {
    if {[get_property [get_property $pin liberty_port] is_clock]} continue
    foreach {property name} {slack_min hold slack_max setup} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || $slack > 1e6} continue
      if {[set $name] eq "" || $slack < [set $name]} { set $name $slack }
    }
  }
  list $hold $setup
}

proc vrs_move_inputs {inputs net} {
  foreach input $inputs {
    $input disconnect
    $input connect $net
    vrs_place_beside_driver [$input getInst]
  }
}

foreach entry $macro_taps {
  lassign $entry inst_name inputs
  lassign [vrs_macro_slacks $inst_name] hold setup
  if {$hold eq "" || $setup eq ""} { error "no timed pin on $inst_name" }
  set levels 0
  while {$hold < $::env(HOLD_SLACK_MARGIN) && $levels < $::env(MACRO_CLIMB_LEVELS)} {
    set tap [[lindex $inputs 0] getNet]
    set driver [$tap getFirstOutput]
    if {[llength [$tap getBTerms]] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[vrs_clock_root $upper] eq ""} break
    vrs_move_inputs $inputs $upper
    estimate_parasitics -placement
    lassign [vrs_macro_slacks $inst_name] new_hold new_setup
    if {$new_hold <= $hold || $new_setup < $::env(MACRO_SETUP_RESERVE)} {
      vrs_move_inputs $inputs $tap
      estimate_parasitics -placement
      break
    }
    set hold $new_hold
    set setup $new_setup
    incr levels
  }
  puts [format "cts: %s gates %d levels up, hold %.1f ps, setup %.1f ps at its pins" $inst_name $levels $hold $setup]
}

# REGISTER SKEW TRIM
# After the gates' hookup and climb, leaf buffers are sized against the spread of the register clock
# arrivals (flow/clock_trim.tcl). CLOCK_TRIM_TRIALS of 0 leaves the tree as built, as in the trial layout.
if {$::env(CLOCK_TRIM_TRIALS) > 0} {
  source $::env(FLOW_DIR)/clock_trim.tcl
  vrs_clock_trim clk
}

# REPAIR
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
