source $::env(FLOW_DIR)/regions_2_0.tcl

set block [ord::get_db_block]
set bands [vrs_bands]
set groups [vrs_macro_groups]
set core [$block getCoreArea]
set core_x0 [vrs_um [$core xMin]]
set core_x1 [vrs_um [$core xMax]]
set core_y0 [vrs_um [$core yMin]]
set core_y1 [vrs_um [$core yMax]]

# A mirrored pair from x eastwards with its top at y_top: MY with its pins on the east edge, the channel, then
# R0 with its pins on the west edge.
proc vrs_place_pair {first second x y_top} {
  foreach inst [list $first $second] orient {MY R0} {
    set master [$inst getMaster]
    set y [expr {$y_top - [vrs_um [$master getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # The macro snaps its pins onto the M4 tracks, which can lift it past its top: step down a track.
    while {[vrs_um [[$inst getBBox] yMax]] > $y_top + 1e-4 && $y > $y_top - 50.0} {
      set y [expr {$y - 0.048}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }
    set x [expr {$x + [vrs_um [$master getWidth]]}]
    if {$orient eq "MY"} { set x [expr {$x + $::vrs_channel_um}] }
  }
}

proc vrs_pair_width {insts} {
  expr {[vrs_macro_width $insts] + $::vrs_channel_um}
}

# BANKS
# Two rows of two pairs: group W in the west column and group E in the east, each column flush with its core
# edge, so that the street between the columns and the one between the rows meet at the gather.
set band_top [vrs_band_edge $bands banks top]
set band_bottom [vrs_band_edge $bands banks bottom]
set bank_height [vrs_um [[[lindex [dict get $groups bank_w] 0] getMaster] getHeight]]
set north_top [expr {$band_top < $core_y1 - 1e-3 ? $band_top - $::vrs_band_margin_um : $core_y1}]
set south_top [expr {$band_bottom + $::vrs_band_margin_um + $bank_height}]
foreach column {bank_w bank_e} {
  set insts [dict get $groups $column]
  set width [vrs_pair_width [lrange $insts 0 1]]
  set x [expr {$column eq "bank_w" ? $core_x0 : $core_x1 - $width}]
  vrs_place_pair {*}[lrange $insts 0 1] $x $north_top
  vrs_place_pair {*}[lrange $insts 2 3] $x $south_top
}

# REGISTER FILES
# One pair in the queue band, east of a strip for the ray receiver beside the west pins, halfway up the band.
set band_top [vrs_band_edge $bands queue top]
set band_bottom [vrs_band_edge $bands queue bottom]
set queue [dict get $groups east]
set queue_height [vrs_um [[[lindex $queue 0] getMaster] getHeight]]
set queue_top [expr {$band_top < $core_y1 - 1e-3 ? ($band_top + $band_bottom + $queue_height) / 2 : $core_y1}]
vrs_place_pair {*}$queue [expr {$core_x0 + $::vrs_ray_strip_um}] $queue_top

# CHECK
foreach inst [concat {*}[dict values $groups]] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core after placement"
  }
  $inst setPlacementStatus FIRM
  puts [format "macro %-36s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [vrs_um [$box xMin]] [vrs_um [$box yMin]]]
}
