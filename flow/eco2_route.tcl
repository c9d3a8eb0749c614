# A scratch session from the patched DEF routes the changed nets alone. Every other net becomes special
# wiring with its shapes as they are, so that the router keeps it as a fixed obstruction: on a routed
# database the router lays neighbours and clock trunks again, and it stops at the old guides below the top
# layer.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

set changed {}
set list [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  if {[$block findNet $name] eq "NULL"} { error "eco2_route: no net $name" }
  dict set changed $name 1
}
close $list

set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set top_level [[[ord::get_db_tech] findLayer $::env(ROUTE_TOP_LAYER)] getRoutingLevel]

# BRANCHES
# A net that keeps its wires hands its new pins to a net of their own, whose other pin is the middle of one
# segment of the old wiring, the nearest at or below the top layer and above M1. That part leaves the held
# shapes, so that the pin and the wiring do not overlap.
set anchors {}
set list [open $::env(ROUTE_BRANCHES)]
foreach name [split [string trim [read $list]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block eco2_branch_$name]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} { lappend pins $iterm }
  }
  if {![llength $pins]} { error "eco2_route: $name gains no spare pin" }
  set x 0
  set y 0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    $iterm disconnect
    $iterm connect $branch
  }
  set best {}
  set walk [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $walk [$net getWire]
  while {[odb::dbWirePathItr_getNextPath $walk $path]} {
    while {[odb::dbWirePathItr_getNextShape $walk $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
      if {$level < 2 || $level > $top_level || $length < 8 * [$layer getPitch]} continue
      set distance [expr {abs(([$shape xMin] + [$shape xMax]) / 2.0 - $x) + abs(([$shape yMin] + [$shape yMax]) / 2.0 - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $walk
  if {![llength $best]} { error "eco2_route: $name has no segment to branch from" }
  lassign $best distance layer x1 y1 x2 y2

  # The pin leaves two pitches of the segment at each end to the held wiring, so that the segment's line
  # ends keep their spacing to the neighbours as held wires.
  set trim [expr {2 * [$layer getPitch]}]
  if {$x2 - $x1 > $y2 - $y1} {
    set pin [list [expr {$x1 + $trim}] $y1 [expr {$x2 - $trim}] $y2]
    set ends [list [list $x1 $y1 [expr {$x1 + $trim}] $y2] [list [expr {$x2 - $trim}] $y1 $x2 $y2]]
  } else {
    set pin [list $x1 [expr {$y1 + $trim}] $x2 [expr {$y2 - $trim}]]
    set ends [list [list $x1 $y1 $x2 [expr {$y1 + $trim}]] [list $x1 [expr {$y2 - $trim}] $x2 $y2]]
  }
  set bterm [odb::dbBTerm_create $branch eco2_anchor_$name]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$pin
  $bpin setPlacementStatus PLACED
  dict set anchors $name [list [list [$layer getName] $x1 $y1 $x2 $y2] $ends]
  dict set changed eco2_branch_$name 1
  puts "eco2_route: $name branches from [$layer getName] ($x1 $y1) ($x2 $y2), [format %.1f [expr {$distance / 1000.0}]] um from its new pins"
}
close $list

# HELD NETS
set held 0
set boxes 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]] && ![dict exists $anchors [$net getName]]} continue
  set anchor [expr {[dict exists $anchors [$net getName]] ? [dict get $anchors [$net getName]] : {}}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set walk [odb::new_dbWirePathItr]
    odb::dbWirePathItr_begin $walk $wire
    while {[odb::dbWirePathItr_getNextPath $walk $path]} {
      while {[odb::dbWirePathItr_getNextShape $walk $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[lindex $anchor 0] eq [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          foreach end [lindex $anchor 1] { odb::dbSBox_create $swire $layer {*}$end NONE }
          continue
        }
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr boxes
      }
    }
    odb::delete_dbWirePathItr $walk

    # The path walk gives wire segments alone: vias and patches come from the wire's own opcodes, at the
    # point that precedes them.
    set decoder [odb::new_dbWireDecoder]
    odb::dbWireDecoder_begin $decoder $wire
    set layer NULL
    set x 0
    set y 0
    while {[set opcode [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [odb::dbWireDecoder_getLayer $decoder]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        odb::dbSBox_create $swire [odb::dbWireDecoder_getTechVia $decoder] $x $y NONE
        set layer [odb::dbWireDecoder_getLayer $decoder]
        incr boxes
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        odb::dbSBox_create $swire [odb::dbWireDecoder_getVia $decoder] $x $y NONE
        set layer [odb::dbWireDecoder_getLayer $decoder]
        incr boxes
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lassign [odb::dbWireDecoder_getRect $decoder] left bottom right top
        odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] \
          [expr {$y + $top}] NONE
        incr patches
      }
    }
    odb::delete_dbWireDecoder $decoder
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2_route: $held nets held as special wiring, $boxes shapes and $patches patches, [expr {[dict size $changed] - [dict size $anchors]}] nets to route"

# ROUTING
set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER)
global_route -congestion_report_file $::env(ROUTE_OUT_DIR)/eco2_congestion.rpt
detailed_route -output_drc $::env(ROUTE_OUT_DIR)/eco2_drc.rpt -top_routing_layer $::env(ROUTE_TOP_LAYER) \
  -or_seed $::env(OR_SEED)
write_def $::env(ROUTE_OUT_DIR)/eco2_routed.def
