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

# MACRO CLOCK PINS
# Each macro gets a clock buffer of its own beside the nearest leaf buffer of its clock, driven from the
# same net, so that it is clocked with the registers around it. Hung on a leaf net in a trial, the two
# 25 fF clock pins of a register file loaded that leaf to 71 fF (46 ps of slew) and put its registers late.
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $::env(CTS_BUF_LIST)]
set macro_buffers 0
set macro_clock_buffers {}
dict for {inst_name pins} [vrs_group_clock_pins $::vrs_macro_clocks] {
  lassign [lindex $pins 0] iterm root
  if {![dict exists $leaves $root]} { error "no leaf net of the $root tree found" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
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
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, beside %s" $inst_name $name [$parent getName] [$leaf_buffer getName]]
  lappend macro_clock_buffers [list $inst_name $buffer]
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
# of setup to spare. Each macro's clock buffer therefore moves up the tree a level at a time while that
# raises the worst hold slack at its pins and leaves them MACRO_SETUP_RESERVE of setup, until hold meets
# the margin without hold buffers.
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

foreach entry $macro_clock_buffers {
  lassign $entry inst_name buffer
  set input [$buffer findITerm A]
  lassign [vrs_macro_slacks $inst_name] hold setup
  if {$hold eq "" || $setup eq ""} { error "no timed pin on $inst_name" }
  set levels 0
  while {$hold < $::env(HOLD_SLACK_MARGIN)} {
    set tap [$input getNet]
    set driver [$tap getFirstOutput]
    if {[llength [$tap getBTerms]] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    lassign [vrs_macro_slacks $inst_name] new_hold new_setup
    if {$new_hold <= $hold || $new_setup < $::env(MACRO_SETUP_RESERVE)} {
      $input disconnect
      $input connect $tap
      estimate_parasitics -placement
      break
    }
    set hold $new_hold
    set setup $new_setup
    incr levels
  }
  puts [format "cts: %s clock %d levels up, hold %.1f ps, setup %.1f ps at its pins" $inst_name $levels $hold $setup]
}

# REPAIR
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
