source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set margin $::env(HOLD_SLACK_MARGIN)

proc hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# Kind of a load pin: scan data, register data, macro input, other logic or an output port.
proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return macro }
  if {[string match SDFH* [$master getName]]} {
    return [expr {$pin eq "SI" ? "scan" : "register"}]
  }
  if {[$master isSequential]} { return register }
  return logic
}

# HOLD BUFFERS BY ENDPOINT
# A hold buffer counts to the kind of every pin that its chain of hold buffers ends on, or to mixed.
set buffers_by_kind [dict create]
set hold_total 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  incr hold_total
  set kinds {}
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] { lappend kinds port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[hold_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] getFirstOutput] getNet]
      } else {
        lappend kinds [endpoint_kind $iterm]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  dict incr buffers_by_kind [expr {[llength $kinds] == 1 ? $kinds : "mixed"}]
}
puts "hold_report: $hold_total hold buffers in [$block getName]"
dict for {kind count} $buffers_by_kind {
  puts [format "hold_report: %6d  %s" $count $kind]
}

# SCAN LINKS
# A link joins the QN of one chain flop to the SI of the next. Its flops share a leaf when one net
# clocks both, and a gate when the first clock gate or port above their leaves is the same.
proc clock_branch {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc link_buffers {from to} {
  set count 0
  set net [[$from findITerm QN] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getInst] eq $to} { return $count }
      if {[hold_buffer [$iterm getInst]]} { set next [[[$iterm getInst] getFirstOutput] getNet] }
    }
    if {$next eq ""} { return -1 }
    incr count
    set net $next
  }
}

set links {}
set link_stats [dict create]
foreach chain [scan_trace_chains $block] {
  set previous ""
  foreach inst [lindex $chain 1] {
    if {$previous ne ""} {
      set leaf [[$previous findITerm CLK] getNet]
      set next_leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq $next_leaf} {
        set relation leaf
      } elseif {[clock_branch $leaf] eq [clock_branch $next_leaf]} {
        set relation gate
      } else {
        set relation apart
      }
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
      set buffers [link_buffers $previous $inst]
      lappend links [list $previous $inst $relation $distance $buffers]
      dict lappend link_stats $relation [list $distance $buffers]
    }
    set previous $inst
  }
}
puts [format "hold_report: %-6s %6s %10s %12s %14s" relation links "mean um" "hold buffers" "links buffered"]
dict for {relation rows} $link_stats {
  set distance 0.0
  set buffers 0
  set buffered 0
  foreach row $rows {
    set distance [expr {$distance + [lindex $row 0]}]
    incr buffers [expr {max([lindex $row 1], 0)}]
    if {[lindex $row 1] > 0} { incr buffered }
  }
  puts [format "hold_report: %-6s %6d %10.1f %12d %14d" $relation [llength $rows] \
    [expr {$distance / [llength $rows]}] $buffers $buffered]
}

# HOLD WITHOUT THE HOLD BUFFERS
# The hold buffers are taken out in this session only, so that each link shows the slack that repair met.
if {[info exists ::env(REPORT_UNBUFFERED)]} {
  set names {}
  foreach inst [$block getInsts] {
    if {[hold_buffer $inst]} { lappend names [$inst getName] }
  }
  if {[llength $names]} { remove_buffers {*}$names }
  estimate_parasitics -placement

  set slack_stats [dict create]
  foreach link $links {
    lassign $link from to relation
    set slack [get_property [get_pins "[$to getName]/SI"] slack_min]
    dict lappend slack_stats $relation $slack
  }
  puts [format "hold_report: %-6s %6s %9s %9s %9s %12s %9s" relation links worst median best "under margin" "under 0"]
  dict for {relation slacks} $slack_stats {
    set sorted [lsort -real $slacks]
    set under_margin 0
    set under_zero 0
    foreach slack $sorted {
      if {$slack < $margin} { incr under_margin }
      if {$slack < 0} { incr under_zero }
    }
    puts [format "hold_report: %-6s %6d %9.1f %9.1f %9.1f %12d %9d" $relation [llength $sorted] [lindex $sorted 0] \
      [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $under_margin $under_zero]
  }

  set thresholds {0 5 10 15 20}
  set ends_by_kind [dict create]
  set limit [tcl::mathfunc::max $margin {*}$thresholds]
  foreach path_end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set pin_name [lindex [split [get_full_name $pin] /] end]
    set cell [get_cells -quiet -of_objects $pin]
    set master [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
    if {$master eq ""} {
      set kind port
    } elseif {[string match fake* $master]} {
      set kind macro
    } elseif {[string match SDFH* $master]} {
      set kind [expr {$pin_name eq "SI" ? "scan" : "register"}]
    } else {
      set kind register
    }
    dict lappend ends_by_kind $kind [get_property $path_end slack]
  }
  puts "hold_report: endpoints under each hold slack (ps) without hold buffers"
  puts [format "hold_report: %-9s %s" kind [join [lmap limit $thresholds { format %7s <$limit }] ""]]
  dict for {kind slacks} $ends_by_kind {
    set counts {}
    foreach limit $thresholds {
      set count 0
      foreach slack $slacks { if {$slack < $limit} { incr count } }
      lappend counts [format %7d $count]
    }
    puts [format "hold_report: %-9s %s" $kind [join $counts ""]]
  }
}
