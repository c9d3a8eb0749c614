set session column_pins
foreach name {PLATFORM_DIR BLOCK_LEF NEIGHBOUR_LEF CONTEXT_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "$session: FAIL: $name is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] column_die.tcl]

# Edges of the block that a pin's shapes touch, or "inside" when none
proc pin_edges {box outline} {
  set edges {}
  if {[$box yMax] == [$outline yMax]} { lappend edges north }
  if {[$box yMin] == [$outline yMin]} { lappend edges south }
  if {[$box xMin] == [$outline xMin]} { lappend edges west }
  if {[$box xMax] == [$outline xMax]} { lappend edges east }
  expr {[llength $edges] ? [join $edges " and "] : "inside"}
}

proc box_distance {a b} {
  set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  expr {hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set block_inst [$block findInst u_block]
set outline [$block_inst getBBox]
set failures {}

# NORTH EDGE
# Link pins on the north edge are reported with their links below.
set north 0
foreach iterm [$block_inst getITerms] {
  set name [[$iterm getMTerm] getName]
  if {"north" ni [split [pin_edges [$iterm getBBox] $outline]]} continue
  incr north
  if {![regexp {^(ray|brick|smp)_} $name]} {
    lappend failures "$name stands on the north edge, which must carry no pin"
  }
}

# LINKS
# Every link pin must stand on its edge within the span of the neighbour's facing edge and share its net
# with the neighbour's pin of its name.
puts [format "%-6s %-5s %-9s %5s %6s %10s %10s  %s" link edge neighbour pins facing "worst um" "mean um" "worst at"]
foreach {link edge instance} {ray west u_west brick west u_west smp east u_east} {
  set neighbour [$block findInst $instance]
  set span [$neighbour getBBox]
  set count 0
  set facing 0
  set measured 0
  set total 0.0
  set worst 0.0
  set worst_pin -
  foreach iterm [$block_inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match ${link}_* $name]} continue
    incr count
    set box [$iterm getBBox]
    set edges [pin_edges $box $outline]
    if {$edges eq $edge && [$box yMin] >= [$span yMin] && [$box yMax] <= [$span yMax]} {
      incr facing
    } else {
      lappend failures "$name stands on the $edges edge, not on the $edge edge facing $instance"
    }

    set other [$neighbour findITerm $name]
    if {$other eq "NULL"} {
      lappend failures "$name has no pin on $instance"
      continue
    }
    if {[$other getNet] eq "NULL" || [$iterm getNet] eq "NULL" || [[$other getNet] getId] != [[$iterm getNet] getId]} {
      lappend failures "$name and $instance/$name are not on one net"
    }
    set distance [box_distance $box [$other getBBox]]
    incr measured
    set total [expr {$total + $distance}]
    if {$distance > $worst || $worst_pin eq "-"} {
      set worst $distance
      set worst_pin $name
    }
  }
  if {$count == 0} {
    lappend failures "the block has no ${link}_* pin"
  }
  if {$measured == 0} {
    puts [format "%-6s %-5s %-9s %5d %6d %10s %10s  %s" $link $edge $instance $count $facing - - -]
  } else {
    puts [format "%-6s %-5s %-9s %5d %6d %10.3f %10.3f  %s" $link $edge $instance $count $facing $worst \
      [expr {$total / $measured}] $worst_pin]
  }
}
puts "pins on the north edge: $north"

# RESULT
set failed [llength $failures]
if {$failed} {
  puts "$session: FAIL: $failed pin [expr {$failed == 1 ? "check" : "checks"}] failed on $::env(BLOCK_LEF)"
  foreach failure [lrange $failures 0 9] { puts "  $failure" }
  if {$failed > 10} { puts "  and [expr {$failed - 10}] more" }
  exit 1
}
puts "$session: PASS: every ray and brick pin on the west edge facing u_west, every smp pin on the east edge\
  facing u_east, no pin on the north edge"
