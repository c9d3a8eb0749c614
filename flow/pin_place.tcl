source $::env(FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
set regions [vrs_regions]
proc vrs_region_edge {regions name which} {
  lindex $regions [expr {[lsearch $regions $name] + ($which eq "x0" ? 1 : 2)}]
}

proc vrs_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

# NORTH: RAY LINK EAST OF THE REGISTER FILES
set queue_east 0
foreach inst [vrs_macros $::vrs_queue_master] {
  set queue_east [expr {max($queue_east, [vrs_um [[$inst getBBox] xMax]])}]
}
set ray_x0 [expr {$queue_east + $::vrs_region_margin_um}]
set ray_x1 [expr {[vrs_region_edge $regions east x1] - $::vrs_region_margin_um}]
set_io_pin_constraint -pin_names [vrs_ports {ray_*}] -region top:$ray_x0-$ray_x1

# NORTH AND SOUTH: BRICK AND SAMPLE LINKS OVER THE CENTRE
set centre_x0 [expr {[vrs_region_edge $regions centre x0] + $::vrs_region_margin_um}]
set centre_x1 [expr {[vrs_region_edge $regions centre x1] - $::vrs_region_margin_um}]
set_io_pin_constraint -pin_names [vrs_ports {brick_*}] -region top:$centre_x0-$centre_x1
set_io_pin_constraint -pin_names [vrs_ports {smp_*}] -region bottom:$centre_x0-$centre_x1

# WEST: CLOCKS, RESETS, AHB-LITE AND SCAN
set west [vrs_ports {clk rst_n hclk hresetn h* irq scan_*}]
set_io_pin_constraint -pin_names $west -region left:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Pins are fixed here, so that the flow's own pin placement leaves them.
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} { lappend unplaced [$bterm getName] }
  foreach bpin $bpins { $bpin setPlacementStatus FIRM }
}
if {[llength $unplaced]} { error "ports left unplaced: $unplaced" }
