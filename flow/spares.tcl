source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(SPARE_START)/6_final.odb ../$::env(SPARE_START)/6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SPARE_OUT)

# Each step's database is kept, so that a later step can start again from it.
proc save_step {name} {
  write_db $::out/6_spare_$name.odb
  puts "spares: saved 6_spare_$name.odb"
}

# PARASITICS
read_spef $::env(SPARE_SPEF)
report_worst_slack -max
report_worst_slack -min

# LOCK THE RELEASE
# Every cell of the release stays where it is, so that only the spares are legalized.
remove_fillers
set release {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is already in the layout" }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend release $inst
  }
}
puts "spares: [llength $release] cells locked"
save_step 1_unfilled

# SPARES
# The plan gives each cluster its centre and its count of each kind. Each spare gets a tie cell of its own,
# and both start at the centre on a small grid, from where the legalizer takes them to free sites.
global_route -start_incremental
set tie_master [$db findMaster $::env(SPARE_TIE_MASTER)]
if {$tie_master eq "NULL"} { error "spares: no master $::env(SPARE_TIE_MASTER)" }
set plan_file [open $::env(SPARE_PLAN)]
set spares {}
set ties {}
set flops {}
set slot 0
foreach line [split [read $plan_file] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match cluster* $line]} continue
  lassign [split $line "\t"] cluster x y kind master_name count clock_net
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  if {$cluster ne [lindex $slot 1]} { set slot [list 0 $cluster] }
  for {set index 0} {$index < $count} {incr index} {
    set name spare_${cluster}_[string tolower $kind]_$index
    set spare [odb::dbInst_create $block $master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set position [lindex $slot 0]
    lset slot 0 [expr {$position + 1}]
    set column [expr {$position % 8 - 4}]
    set row [expr {$position / 8 % 8 - 4}]
    foreach inst [list $spare $tie] offset {0.0 0.6} {
      $inst setLocation [expr {round(($x + 1.2 * $column + $offset) * $dbu)}] [expr {round(($y + 0.27 * $row) * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    lappend spares $spare
    lappend ties $tie
    if {$kind eq "DFF"} { lappend flops [list $spare $clock_net] }
  }
}
close $plan_file
puts "spares: [llength $spares] spares and [llength $ties] tie cells created"
detailed_placement
set worst 0.0
foreach inst [concat $spares $ties] {
  if {[$inst getPlacementStatus] ne "PLACED"} { error "spares: [$inst getName] was not legalized" }
}
save_step 2_placed

# TIE-OFFS AND CLOCKS
# Inputs go to the spare's own tie cell, so that a metal change can cut them; outputs stay open. A spare
# flop's clock pin joins an ungated leaf net of clk, since a metal change can add no buffer later.
set clock_nets {}
foreach spare $spares tie $ties {
  set net [odb::dbNet_create $block [$spare getName]_lo]
  [$tie findITerm L] connect $net
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    $iterm connect $net
  }
}
foreach entry $flops {
  lassign $entry spare clock_name
  set net [$block findNet $clock_name]
  if {$net eq "NULL"} { error "spares: no clock net $clock_name" }
  [$spare findITerm CLK] connect $net
  dict set clock_nets $clock_name $net
}
global_connect
save_step 3_connected

# ROUTING
# The new tie nets have no wires yet. The leaf nets that gained a flop are laid again whole.
dict for {name net} $clock_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "spares: [dict size $clock_nets] clock leaf nets and [llength $ties] tie nets to route"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
save_step 4_global_route
detailed_route -output_drc $out/drc.rpt -or_seed $::env(OR_SEED)
save_step 5_routed

# FILL, SUPPLIES AND DONT_TOUCH
# The supply connection skips dont_touch cells, so the flag is set last, after the fill is connected. It
# lives only in the database; a metal-only ECO clears it on each spare and tie net that it uses.
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $release { $inst setPlacementStatus PLACED }
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }
}

# The flow's final report and GDS merge take the layout from here.
write_db $out/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$::env(SPARE_START)/6_1_fill.sdc $out/6_1_fill.sdc
