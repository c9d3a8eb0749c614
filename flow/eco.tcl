source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# PARASITICS
# Signoff's extraction is read where a run has left it (one SPEF a corner), else the router's own.
set spefs [dict create slow [glob -nocomplain $::env(ECO_SPEF_DIR)/*SS*.spef] fast [glob -nocomplain $::env(ECO_SPEF_DIR)/*FF*.spef]]
if {[llength [dict get $spefs slow]] == 1 && [llength [dict get $spefs fast]] == 1} {
  dict for {corner file} $spefs { read_spef -corner $corner $file }
} else {
  puts "eco: no signoff parasitics in $::env(ECO_SPEF_DIR), extracting"
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
report_worst_slack -max
report_worst_slack -min

# EDITS
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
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
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT)/drc.rpt -or_seed $::env(OR_SEED)

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUT)/$::env(DESIGN_NAME).odb
write_def $::env(ECO_OUT)/$::env(DESIGN_NAME).def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(ECO_OUT)/$::env(DESIGN_NAME).v
