source $::env(FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
set regions [vrs_regions]
set groups [vrs_macro_groups]
set core_top [vrs_um [[$block getCoreArea] yMax]]

# Mirrored pairs from x eastwards: MY with its pins on the east edge, the channel, then R0 with its pins on
# the west edge. Pairs stand back to back. Returns the east edge of the row.
proc vrs_place_pairs {insts x core_top} {
  foreach {first second} $insts {
    foreach inst [list $first $second] orient {MY R0} {
      set master [$inst getMaster]
      set y [expr {$core_top - [vrs_um [$master getHeight]]}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

      # The macro snaps its pins onto the M4 tracks, which can lift it past the core edge: step down a track.
      while {[vrs_um [[$inst getBBox] yMax]] > $core_top && $y > $core_top - 50.0} {
        set y [expr {$y - 0.048}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      }
      set x [expr {$x + [vrs_um [$master getWidth]]}]
      if {$orient eq "MY"} { set x [expr {$x + $::vrs_channel_um}] }
    }
  }
  return $x
}

# BANK GROUPS W AND E
foreach region {bank_w bank_e} {
  set insts [dict get $groups $region]
  set x0 [lindex $regions [expr {[lsearch $regions $region] + 1}]]
  set x1 [lindex $regions [expr {[lsearch $regions $region] + 2}]]
  set row [vrs_macro_row_width $insts]
  vrs_place_pairs $insts [expr {($x0 + $x1 - $row) / 2}] $core_top
}

# RAY QUEUE
# The register files stand at the west end of the east region, so that the ray pins lie east of them.
set x0 [lindex $regions [expr {[lsearch $regions east] + 1}]]
vrs_place_pairs [dict get $groups east] [expr {$x0 + $::vrs_region_margin_um}] $core_top

# CHECK
set core [$block getCoreArea]
foreach inst [concat {*}[dict values $groups]] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core after placement"
  }
  $inst setPlacementStatus FIRM
  puts [format "macro %-36s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [vrs_um [$box xMin]] [vrs_um [$box yMin]]]
}
