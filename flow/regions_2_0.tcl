source $::env(FLOW_DIR)/regions.tcl

# BAND SETTINGS
# The column slot is cut into bands across its width, north to south. The first pattern list that matches a
# cell's path names its band; cells of no listed unit count to the centre.
set ::vrs_band_units {
  queue  {u_march.u_setup.* u_ray_rx.* u_ray_queue.* u_batch_fifo.* u_batch_ctrl.*}
  centre {u_path.u_tx.* u_march.*}
  banks  {u_path.* u_brick_rx.*}
  south  {u_fabric.* u_core_regs.* u_rst_*}
}
set ::vrs_band_margin_um 4.0              ;# logic kept between an inner macro row and its band's edge
set ::vrs_bank_street_um 8.0              ;# least street between the two bank rows
set ::vrs_south_least_um 6.0              ;# AHB slave and crossings under the south pins
set ::vrs_ray_strip_um 16.0               ;# ray receiver between the west pins and the register files

# North-to-south order of the bands for each arrangement
proc vrs_band_order {} {
  switch $::env(FLOORPLAN_ARRANGEMENT) {
    banks_north { return {banks centre queue south} }
    banks_south { return {queue centre banks south} }
    default { error "unknown FLOORPLAN_ARRANGEMENT $::env(FLOORPLAN_ARRANGEMENT)" }
  }
}

# Least height of a band: its macro rows and their margins.
proc vrs_band_least {band order} {
  set block [ord::get_db_block]
  set inner [expr {[lindex $order 0] ne $band}]
  switch $band {
    banks {
      set height [vrs_um [[[lindex [vrs_macros $::vrs_bank_master] 0] getMaster] getHeight]]
      return [expr {2 * $height + $::vrs_bank_street_um + ($inner ? 2 : 1) * $::vrs_band_margin_um}]
    }
    queue {
      set height [vrs_um [[[lindex [vrs_macros $::vrs_queue_master] 0] getMaster] getHeight]]
      return [expr {$height + 2 * $::vrs_band_margin_um}]
    }
    south { return $::vrs_south_least_um }
    default { return 0.0 }
  }
}

proc vrs_band_of {name} {
  foreach {band globs} $::vrs_band_units {
    foreach glob $globs {
      if {[string match $glob $name]} { return $band }
    }
  }
  return centre
}

# Band y ranges in microns, north to south: {name y_top y_bottom ...}.
proc vrs_bands {} {
  set block [ord::get_db_block]
  set order [vrs_band_order]
  foreach band $order { dict set area $band 0.0 }

  # CELL AREA BY UNIT
  # Gates named by synthesis alone are shared out in proportion to the named cells' area.
  set anonymous 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {[vrs_um [$master getWidth]] * [vrs_um [$master getHeight]]}]
    set name [$inst getName]
    if {[string first . $name] < 0 && ![string match u_* $name]} {
      set anonymous [expr {$anonymous + $cell_area}]
      continue
    }
    set found [vrs_band_of $name]
    dict set area $found [expr {[dict get $area $found] + $cell_area}]
  }
  set named [tcl::mathop::+ {*}[dict values $area]]
  if {$named == 0} { error "no cell carries a unit's path in its name" }
  set density $::env(PLACE_DENSITY)
  foreach band $order {
    dict set cells $band [expr {[dict get $area $band] * (1.0 + $anonymous / $named)}]
    dict set area $band [expr {[dict get $cells $band] / $density}]
  }

  # MACRO AREA BY BAND
  set groups [vrs_macro_groups]
  foreach {band insts} [list banks [concat [dict get $groups bank_w] [dict get $groups bank_e]] queue [dict get $groups east]] {
    foreach inst $insts {
      set master [$inst getMaster]
      dict set area $band [expr {[dict get $area $band] + [vrs_um [$master getWidth]] * [vrs_um [$master getHeight]]}]
    }
  }

  # HEIGHTS
  # Each band takes its share of the core's height by area at the placement density, and never less than
  # its macro rows need. A band held at its least height leaves the rest to share the remaining height in
  # proportion to their area, so that they fill to the same density.
  set core [$block getCoreArea]
  set y1 [vrs_um [$core yMax]]
  set core_height [expr {$y1 - [vrs_um [$core yMin]]}]
  set core_width [vrs_um [$core dx]]
  set free $order
  set fixed_height 0.0
  while {1} {
    set shared [tcl::mathop::+ {*}[lmap band $free { dict get $area $band }]]
    set held {}
    foreach band $free {
      dict set height $band [expr {($core_height - $fixed_height) * [dict get $area $band] / $shared}]
      if {[dict get $height $band] < [vrs_band_least $band $order]} { lappend held $band }
    }
    if {[llength $held] == 0} break
    foreach band $held {
      dict set height $band [vrs_band_least $band $order]
      set fixed_height [expr {$fixed_height + [dict get $height $band]}]
      set free [lsearch -all -inline -not -exact $free $band]
    }
    if {[llength $free] == 0} { error "core of [format %.1f $core_height] um is too short for the macro rows" }
  }

  set ranges {}
  foreach band $order {
    set y0 [expr {$y1 - [dict get $height $band]}]
    lappend ranges $band $y1 $y0
    set macros [expr {[dict get $area $band] - [dict get $cells $band] / $density}]
    set free [expr {$core_width * ($y1 - $y0) - $macros}]
    puts [format "band %-7s y %7.2f to %7.2f um, cells %7.1f um2, macros %7.1f um2, cell density %.2f" \
      $band $y1 $y0 [dict get $cells $band] $macros [expr {[dict get $cells $band] / $free}]]
    set y1 $y0
  }
  return $ranges
}

proc vrs_band_edge {bands name which} {
  lindex $bands [expr {[lsearch $bands $name] + ($which eq "top" ? 1 : 2)}]
}
