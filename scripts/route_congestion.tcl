# Global route of a finished layout from scratch, for comparing layouts: overflowed gcell edges over the
# macros and elsewhere. Run with CONGESTION_ODB and CONGESTION_REPORT. Nothing is written back.

proc fail {message} {
  puts "route_congestion: FAIL: $message"
  exit 1
}

foreach name {CONGESTION_ODB CONGESTION_REPORT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file isfile $::env(CONGESTION_ODB)]} { fail "no database at $::env(CONGESTION_ODB)" }
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The routed wires and the markers of earlier routes go, so that this route starts from nothing.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach category [$block getMarkerCategories] { odb::dbMarkerCategory_destroy $category }

# A report left from an earlier run must not be read as this one's.
file delete -force $::env(CONGESTION_REPORT)

# The flow's own layers and rounds; no timing, so that every layout is routed alike. A database from the
# flow's routing stage keeps that stage's 25% layer adjustments, which the router would apply again, and one
# written from a DEF keeps none, so the adjustments are set here.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0
global_route -congestion_report_file $::env(CONGESTION_REPORT) -congestion_iterations 30 -critical_nets_percentage 0 -verbose \
  -allow_congestion

# EDGES BY PLACE
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
# The router writes the report only when edges overflow, and then also keeps markers in the database.
set over 0
set elsewhere 0
set total 0
set lines {}
if {[file isfile $::env(CONGESTION_REPORT)]} {
  set report [open $::env(CONGESTION_REPORT)]
  set lines [split [read $report] "\n"]
  close $report
} elseif {[$block findMarkerCategory "Global route"] ne "NULL"} {
  fail "the router kept congestion markers but wrote no report"
}
foreach line $lines {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
  incr total
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set inside 0
  foreach macro $macros {
    lassign $macro name mx1 my1 mx2 my2
    if {$x >= $mx1 && $x <= $mx2 && $y >= $my1 && $y <= $my2} { set inside 1 }
  }
  if {$inside} { incr over } else { incr elsewhere }
}
puts "route_congestion: $total overflowed edges, $over over the macros, $elsewhere elsewhere"
puts "CONGESTION END"
