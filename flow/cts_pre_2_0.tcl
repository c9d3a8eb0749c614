source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/clocks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK GATES
# Every macro clock pin is driven by a gate of its own, which drives nothing else. The gate stands beside the
# pin, in the channel that the pin faces, so that the strong gate's edge reaches the 25 fF pin over a short
# wire. The tree builder would treat the gates as sinks of their own tree, so their clock pins leave the
# clock net for the build and join the register tree afterwards, in place of the macro clock buffers.
set ::vrs_macro_clocks {}
set ::vrs_macro_gates {}
foreach inst [concat [vrs_macros $::vrs_bank_master] [vrs_macros $::vrs_queue_master]] {
  set pins [vrs_macro_clock_pins $inst]
  if {[llength $pins] == 0} { error "no clock pin found on [$inst getName]" }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm $pins {
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "$pin_name is unconnected" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "$pin_name is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "the gate of $pin_name drives more than the pin"
    }
    set gate [$driver getInst]
    set clock [$gate findITerm CLK]
    set root [vrs_clock_root [$clock getNet]]
    if {$root eq ""} { error "the gate of $pin_name is not clocked straight from a port" }

    # Beside the pin, 2.5 um out from the macro's edge, past the macro's row halo
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "$pin_name has no shape" }
    set width [[$gate getMaster] getWidth]
    if {$x > $centre_x} {
      set gate_x [expr {[$box xMax] + round(2.5 * $dbu)}]
    } else {
      set gate_x [expr {[$box xMin] - round(2.5 * $dbu) - $width}]
    }
    $gate setLocation $gate_x [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend ::vrs_macro_gates [list $gate $iterm]
    lappend ::vrs_macro_clocks [list $clock $root]
    $clock disconnect
  }
}
puts "cts: [llength $::vrs_macro_clocks] macro clock gates held off the tree and moved beside their pins"

# SPARES
# Release 1.3's spare plan, with each spare flop on its clock's port net: each cluster's centre and its count
# of each kind. Each spare gets a tie cell of its own, and both start at the centre on a small grid, from
# where the legalizer takes them to free sites. Inputs go to the spare's own tie cell, so that a metal change
# can cut them; outputs stay open. A spare flop's clock pin joins the port's net, so that the tree builder
# takes it as a sink of the register tree; the stage after the tree keeps it on a leaf of registers.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is already in the layout" }
}
set tie_master [$db findMaster $::env(SPARE_TIE_MASTER)]
if {$tie_master eq "NULL"} { error "spares: no master $::env(SPARE_TIE_MASTER)" }
set plan_file [open $::env(SPARE_PLAN_FILE)]
set ::vrs_spares {}
set ::vrs_spare_ties {}
set ::vrs_spare_flops {}
set slot 0
foreach line [split [read $plan_file] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match cluster* $line]} continue
  lassign [split $line "\t"] cluster x y kind master_name count clock_net
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  if {$cluster ne [lindex $slot 1]} { set slot [list 0 $cluster] }
  for {set index 0} {$index < $count} {incr index} {
    set name spare_${cluster}_[string tolower $kind]_$index
    set spare [odb::dbInst_create $block $master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set position [lindex $slot 0]
    lset slot 0 [expr {$position + 1}]
    set column [expr {$position % 8 - 4}]
    set row [expr {$position / 8 % 8 - 4}]
    foreach inst [list $spare $tie] offset {0.0 0.6} {
      $inst setLocation [expr {round(($x + 1.2 * $column + $offset) * $dbu)}] [expr {round(($y + 0.27 * $row) * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    set net [odb::dbNet_create $block ${name}_lo]
    [$tie findITerm L] connect $net
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} continue
      $iterm connect $net
    }
    lappend ::vrs_spares $spare
    lappend ::vrs_spare_ties $tie
    if {$kind eq "DFF"} { lappend ::vrs_spare_flops [list $spare $clock_net] }
  }
}
close $plan_file
foreach entry $::vrs_spare_flops {
  lassign $entry spare port_name
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} { error "spares: the plan clocks [$spare getName] from $port_name, which is no port" }
  [$spare findITerm CLK] connect [$port getNet]
}
set ::vrs_spare_flops [lmap entry $::vrs_spare_flops {lindex $entry 0}]
puts "spares: [llength $::vrs_spares] spares, [llength $::vrs_spare_flops] of them flops on their port's net,\
  and [llength $::vrs_spare_ties] tie cells created"

# The gates, spares and ties take free sites; the spares and ties keep their places from here on, and
# every spare but the flops, and every tie net, is marked dont_touch so that repair leaves them alone. The
# flops stay free, since the tree builder stops on a dont_touch sink.
global_connect
detailed_placement
foreach inst [concat $::vrs_spares $::vrs_spare_ties] {
  if {[$inst getPlacementStatus] ne "PLACED"} { error "spares: [$inst getName] was not legalized" }
}
foreach entry $::vrs_macro_gates {
  lassign $entry gate iterm
  lassign [$gate getLocation] gate_x gate_y
  lassign [$iterm getAvgXY] found x y
  puts [format "cts: %s at %.3f, %.3f, %.1f um from %s/%s" [$gate getName] [vrs_um $gate_x] [vrs_um $gate_y] \
    [vrs_um [expr {abs($gate_x - $x) + abs($gate_y - $y)}]] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
foreach inst [concat $::vrs_spares $::vrs_spare_ties] {
  if {[lsearch -exact $::vrs_spare_flops $inst] < 0} { $inst setDoNotTouch 1 }
}
foreach tie $::vrs_spare_ties { [[$tie findITerm L] getNet] setDoNotTouch 1 }
check_placement -verbose
