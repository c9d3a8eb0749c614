source $::env(FLOW_DIR)/regions.tcl

# CORE SIZE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[vrs_um [$master getWidth]] * [vrs_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [vrs_um [$core dx]]
set core_height [vrs_um [$core dy]]
set target_area [expr {($cell_area + $macro_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, at %s%% a core of %.1f um2" \
  $cell_area $macro_area $::env(OUTLINE_UTILIZATION) $target_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2, aspect %.2f), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] \
  [vrs_um [$die dx]] [vrs_um [$die dy]]]
puts [format "floorplan: CORE_AREA = %.3f %.3f %.3f %.3f  DIE_AREA = %.3f %.3f %.3f %.3f" \
  [vrs_um [$core xMin]] [vrs_um [$core yMin]] [vrs_um [$core xMax]] [vrs_um [$core yMax]] \
  [vrs_um [$die xMin]] [vrs_um [$die yMin]] [vrs_um [$die xMax]] [vrs_um [$die yMax]]]

# SCAN FLOPS
source $::env(SCAN_INSERT_TCL)

# MACRO INPUT REGISTERS
# Flops that launch macro inputs take RVT, whose slower clock-to-Q helps the 50 ps macro hold.
proc vrs_driver_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} { return $inst }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

set db [ord::get_db]
set swapped 0
foreach inst [concat [vrs_macros $::vrs_bank_master] [vrs_macros $::vrs_queue_master]] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set flop [vrs_driver_flop $iterm]
    if {$flop eq ""} continue
    set name [[$flop getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set rvt [$db findMaster [string range $name 0 end-1]R]
    if {$rvt eq "NULL"} { error "no RVT twin of $name" }
    $flop swapMaster $rvt
    incr swapped
  }
}
puts "floorplan: $swapped macro input flops moved to RVT"
