# REGION SETTINGS
# Units that are not named here, or by the bank macros' paths, count to the centre.
set ::vrs_region_units {
  west {u_fabric.* u_core_regs.* u_rst_*}
  east {u_ray_rx.* u_ray_queue.* u_batch_fifo.* u_batch_ctrl.*}
}
set ::vrs_bank_master fakeram7_256x32
set ::vrs_queue_master fakeregfile_128x64
set ::vrs_channel_um 16.0                 ;# shared pin channel of a mirrored pair
set ::vrs_region_margin_um 4.0            ;# logic kept beside a macro row inside its region
set ::vrs_ray_pins_um 24.0                ;# north edge east of the register files for the 132 ray pins

proc vrs_um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc vrs_dbu {um} {
  expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Macros of one master whose wrapper instance ends in u_mem, ordered by path (bank 0 first).
proc vrs_macros {master} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match *u_mem [$inst getName]]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

# Banks 0 to 3 form group W and banks 4 to 7 group E. Where the path names the group (u_group_w, u_group_e)
# that decides; otherwise the path order does.
proc vrs_macro_groups {} {
  set banks [vrs_macros $::vrs_bank_master]
  set queue [vrs_macros $::vrs_queue_master]
  if {[llength $banks] != 8 || [llength $queue] != 2} {
    error "expected 8 $::vrs_bank_master and 2 $::vrs_queue_master under a u_mem wrapper, found [llength $banks] and [llength $queue]"
  }
  set west {}
  set east {}
  foreach inst $banks {
    if {[string match *_w.* [$inst getName]]} { lappend west $inst }
    if {[string match *_e.* [$inst getName]]} { lappend east $inst }
  }
  if {[llength $west] != 4 || [llength $east] != 4} {
    set west [lrange $banks 0 3]
    set east [lrange $banks 4 7]
  }
  dict create bank_w $west bank_e $east east $queue
}

# Instance path patterns of a macro group: their common parent, or each wrapper if the parent is shared.
# Paths hold brackets (g_bank[0]), which are quoted for string match.
proc vrs_group_patterns {insts other} {
  set names [lmap inst $insts { $inst getName }]
  set prefix [lindex $names 0]
  foreach name $names {
    while {[string range $name 0 [string length $prefix]-1] ne $prefix} {
      set prefix [string range $prefix 0 end-1]
    }
  }
  set prefix [string range $prefix 0 [string last . $prefix]]
  set other_name [[lindex $other 0] getName]
  set shared [expr {[string range $other_name 0 [string length $prefix]-1] eq $prefix}]
  set quote {[ \\[ ] \\] * \\* ? \\? \\ \\\\}
  if {$prefix ne "" && !$shared} { return [list "[string map $quote $prefix]*"] }
  lmap name $names { string cat [string map $quote [string range $name 0 [string last . $name]]] * }
}

proc vrs_macro_width {insts} {
  set sum 0.0
  foreach inst $insts { set sum [expr {$sum + [vrs_um [[$inst getMaster] getWidth]]}] }
  return $sum
}

# Width that a group of mirrored pairs needs: the macros and one channel for each pair.
proc vrs_macro_row_width {insts} {
  expr {[vrs_macro_width $insts] + ([llength $insts] / 2) * $::vrs_channel_um}
}

# Region x ranges in microns, west to east: {name x0 x1 ...}.
proc vrs_regions {} {
  set block [ord::get_db_block]
  set groups [vrs_macro_groups]
  set patterns [dict create west [dict get $::vrs_region_units west] \
    bank_w [vrs_group_patterns [dict get $groups bank_w] [dict get $groups bank_e]] \
    bank_e [vrs_group_patterns [dict get $groups bank_e] [dict get $groups bank_w]] \
    east [dict get $::vrs_region_units east]]
  set order {west bank_w centre bank_e east}
  foreach region $order { dict set area $region 0.0 }

  # CELL AREA BY UNIT
  # Synthesis keeps the unit's path in register names only. Gates named by synthesis alone (_123_) are
  # shared out in proportion to the registers' area.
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
    set region centre
    dict for {region_name globs} $patterns {
      foreach glob $globs { if {[string match $glob $name]} { set region $region_name; break } }
      if {$region ne "centre"} break
    }
    dict set area $region [expr {[dict get $area $region] + $cell_area}]
  }
  set named [tcl::mathop::+ {*}[dict values $area]]
  if {$named == 0} { error "no cell carries a unit's path in its name" }
  foreach region $order {
    dict set area $region [expr {[dict get $area $region] * (1.0 + $anonymous / $named)}]
  }

  # MACRO AREA BY REGION
  dict for {region insts} $groups {
    foreach inst $insts {
      set master [$inst getMaster]
      set macro_area [expr {[vrs_um [$master getWidth]] * [vrs_um [$master getHeight]]}]
      dict set area $region [expr {[dict get $area $region] + $macro_area}]
    }
  }

  # WIDTHS
  set core [$block getCoreArea]
  set x0 [vrs_um [$core xMin]]
  set core_width [expr {[vrs_um [$core xMax]] - $x0}]
  set total [tcl::mathop::+ {*}[dict values $area]]
  foreach region $order {
    dict set width $region [expr {$core_width * [dict get $area $region] / $total}]
  }

  # A macro region is never narrower than its row of pairs (and the east one its ray pins); the centre gives
  # up the difference.
  dict for {region insts} $groups {
    set least [expr {[vrs_macro_row_width $insts] + 2 * $::vrs_region_margin_um}]
    if {$region eq "east"} { set least [expr {$least + $::vrs_ray_pins_um}] }
    set short [expr {$least - [dict get $width $region]}]
    if {$short > 0} {
      dict set width $region $least
      dict set width centre [expr {[dict get $width centre] - $short}]
    }
  }
  if {[dict get $width centre] <= 0} { error "core of [format %.1f $core_width] um is too narrow for the macro rows" }

  set ranges {}
  foreach region $order {
    set x1 [expr {$x0 + [dict get $width $region]}]
    lappend ranges $region $x0 $x1
    puts [format "region %-7s x %7.2f to %7.2f um, area %8.1f um2" $region $x0 $x1 [dict get $area $region]]
    set x0 $x1
  }
  return $ranges
}
