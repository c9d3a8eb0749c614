source $::env(FLOW_DIR)/regions.tcl

# REGISTER FILE PIN COLUMNS
# The register files' pins lie 0.024 um from supply stripes that start inside the macro. Reached from M5
# above, a pin gets a via and a metal patch that run into the stripes, so M5 is closed over the pin
# column and the router comes in on M4 from the channel.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [vrs_macros $::vrs_queue_master] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] - [vrs_dbu 0.1]}]
    set x2 [expr {[$box xMax] + [vrs_dbu 0.05]}]
  } else {
    set x1 [expr {[$box xMin] - [vrs_dbu 0.05]}]
    set x2 [expr {[$box xMin] + [vrs_dbu 0.1]}]
  }
  odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
}

# HOLD REPAIR AFTER GLOBAL ROUTE
# The stage calls the flow's repair helper with no arguments, so the helper is wrapped to add the repair
# arguments that the clock tree stage gives it too.
if {[info commands ::vrs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::vrs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::vrs_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args
  }
}
