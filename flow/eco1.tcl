source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The release's extraction, as at sign-off, gives the starting slack and drives the hold round.
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  dict set nets_before [$net getName] [lsort $pins]
}
remove_fillers
global_route -start_incremental

# HOLD ROUND
# The release's hold round (flow margin, missed ends only) runs first, on the release's extraction.
# Cells of the release are held as they are, so that the round only adds buffers and nothing of the
# release moves.
if {$::env(ECO_HOLD_ROUND)} {
  set release_cells [get_cells *]
  set_dont_touch $release_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
  unset_dont_touch $release_cells
  report_worst_slack -min
}

# FUNCTIONAL PATCH
proc layout_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} { set net [$bterm getNet] }
  }
  if {$net eq "NULL"} { error "eco: net $name is not in the layout" }
  return $net
}

proc plan_net {reference} {
  if {[dict exists $reference layout]} { return [layout_net [dict get $reference layout]] }
  set name [dict get $reference new]
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

set plan_file [open $::env(ECO_PLAN)]
set plan [split [string trim [read $plan_file]] "\n"]
close $plan_file
set added {}
foreach line $plan {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line kind name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin reference} $pins {
    [$inst findITerm $pin] connect [plan_net $reference]
  }
  lappend added $inst
}

# The old input nets of the reconnected pins are swept back from there.
set sweep {}
foreach line $plan {
  if {[lindex $line 0] ne "reconnect"} continue
  lassign $line kind inst_name pin reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  lappend sweep [$iterm getNet]
  $iterm disconnect
  $iterm connect [plan_net $reference]
}

# SWEEP
# A combinational cell whose output no longer has a load is removed, and its inputs are looked at in turn.
set removed {}
while {[llength $sweep] > 0} {
  set net [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
  }
  if {$loads > 0 || [llength $drivers] != 1} continue
  set inst [[lindex $drivers 0] getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} { lappend sweep $input }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] cells removed"
foreach name $removed { puts "eco: removed $name" }

# PLACEMENT
# Each new cell starts at the centre of the cells that it connects, and only new and resized cells are
# legalized.
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ROUTING
# The wires of every net whose pins changed or moved are taken up, so that the router lays them again.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/drc.rpt -or_seed $::env(OR_SEED)

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

# The flow's final report and GDS merge take the patched layout from here.
write_db $::env(ECO_OUT)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_OUT)/6_1_fill.sdc
