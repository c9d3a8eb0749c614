source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_START)/6_final.odb ../$::env(ECO_START)/6_1_fill.sdc
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# Each step's database is kept, so that a later step can start again from it.
proc save_step {name} {
  write_db $::out/6_eco2_$name.odb
  puts "eco2: saved 6_eco2_$name.odb"
}

# PARASITICS
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min

# CONNECTION TABLE
set rows {}
set table [open $::env(ECO_TABLE)]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match #* $line] || [string match step\t* $line]} continue
  lappend rows [split $line "\t"]
}
close $table
puts "eco2: [llength $rows] connections"

# DONT_TOUCH
# Only the spares that the change uses, and their tie nets, lose the flag.
set spares {}
set tie_nets {}
foreach row $rows {
  set name [lindex $row 1]
  if {![string match spare_* $name] || [dict exists $spares $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco2: no spare $name" }
  if {![$inst isDoNotTouch]} { error "eco2: $name is not dont_touch, so it is no free spare" }
  $inst setDoNotTouch 0
  dict set spares $name $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
      dict set tie_nets [$net getName] $net
    }
  }
}
puts "eco2: [dict size $spares] spares and [dict size $tie_nets] tie nets freed"

# CONNECT
# A used spare's inputs leave its tie net, which keeps the tie cell as its only pin. Old gates that lose
# their last load stay in place with their inputs connected.
set changed {}
set lost {}
foreach row $rows {
  lassign $row step name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco2: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2: $name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    dict set lost [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  $iterm connect $net
  dict set changed $net_name $net
}
foreach name [dict keys $tie_nets] {
  if {![dict exists $changed $name]} { error "eco2: tie net $name was not cut" }
}
save_step 1_connected

# WIRING
# Every net whose pins changed loses its wires and is routed again whole, in a session of its own, but for
# a net that only gains pins and runs above the top layer: it keeps its wires, and a branch joins them.
proc top_metal {wire} {
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set walk [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $walk $wire
  set top 0
  while {[odb::dbWirePathItr_getNextPath $walk $path]} {
    while {[odb::dbWirePathItr_getNextShape $walk $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} { set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}] }
    }
  }
  odb::delete_dbWirePathItr $walk
  return $top
}

set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set list [open $out/eco2_nets.txt w]
set branches [open $out/eco2_branches.txt w]
set branch_count 0
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $lost $name] && [top_metal $wire] > $top_level} {
    puts $branches $name
    incr branch_count
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list
close $branches
puts "eco2: [dict size $changed] nets to route, $branch_count of them by a branch to their wires"
save_step 2_unrouted
write_def $out/eco2_patched.def
