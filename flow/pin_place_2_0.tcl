source $::env(FLOW_DIR)/regions_2_0.tcl

set block [ord::get_db_block]
set bands [vrs_bands]

# Ports of a link or bus in bit order, then the named single ports.
proc vrs_ordered {bus singles} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  concat [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }] $singles
}

proc vrs_band_span {bands band} {
  format "%.3f-%.3f" [expr {[vrs_band_edge $bands $band bottom] + 2.0}] [expr {[vrs_band_edge $bands $band top] - 2.0}]
}

# WEST: RAY LINK BESIDE THE QUEUE, BRICK LINK BESIDE THE CENTRE
set ray [vrs_ordered ray_data {ray_valid ray_eop ray_eob ray_ready}]
set brick [vrs_ordered brick_data {brick_valid brick_eop brick_eob brick_ready}]
set_io_pin_constraint -pin_names $ray -region left:[vrs_band_span $bands queue]
set_io_pin_constraint -pin_names $ray -group -order
set_io_pin_constraint -pin_names $brick -region left:[vrs_band_span $bands centre]
set_io_pin_constraint -pin_names $brick -group -order

# EAST: SAMPLE LINK BESIDE THE CENTRE
set sample [vrs_ordered smp_data {smp_valid smp_eop smp_eob smp_ready}]
set_io_pin_constraint -pin_names $sample -region right:[vrs_band_span $bands centre]
set_io_pin_constraint -pin_names $sample -group -order

# SOUTH: CLOCKS, RESETS, AHB-LITE AND SCAN
set control {clk rst_n hclk hresetn}
set ahb [concat {hsel hwrite hready} [vrs_ordered htrans {}] [vrs_ordered haddr {}] [vrs_ordered hsize {}] \
  [vrs_ordered hburst {}] [vrs_ordered hprot {}] [vrs_ordered hwdata {}] [vrs_ordered hrdata {}] {hreadyout hresp irq}]
set scan [concat {scan_en scan_mode} [vrs_ordered scan_in {}] [vrs_ordered scan_out {}]]
foreach group [list $control $ahb $scan] {
  set_io_pin_constraint -pin_names $group -region bottom:*
  set_io_pin_constraint -pin_names $group -group -order
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Pins are fixed here, so that the flow's own pin placement leaves them.
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} { lappend unplaced [$bterm getName] }
  foreach bpin $bpins { $bpin setPlacementStatus FIRM }
}
if {[llength $unplaced]} { error "ports left unplaced: $unplaced" }
