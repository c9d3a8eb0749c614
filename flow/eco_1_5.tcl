source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS AND PORT BUDGETS
# The views' extraction equals sign-off's. The port budgets count from the register nearest the mean clock
# arrival, which the flow chose on the tree's placement estimate; sign-off chooses it on the routed tree, so
# the constraints are read again after the extraction rather than taken from the flow's last SDC.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# HOLD REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
report_worst_slack -max
report_worst_slack -min

# Cells that the repair left alone are locked while the new and resized ones are legalized.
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

# The wires of every net whose pins changed or moved are taken up, so that the router lays them again.
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name]} { incr added }
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $added cells added, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/drc.rpt -or_seed $::env(OR_SEED)

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

# The flow's final report and GDS merge take the patched layout from here.
write_db $::env(ECO_OUT)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_OUT)/6_1_fill.sdc
