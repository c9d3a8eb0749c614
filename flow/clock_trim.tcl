# REGISTER SKEW TRIM
# The tree is built with the macros' clock gates off it. Once the stage after the tree has hung the gates on
# the register tree, joined the spare flops to leaves of registers and moved the gates up for the macro clock
# lead, some leaves stand early or late against the rest: the nets that the gates tap carry more load, and
# a spare flop far from its leaf adds wire. Each round times the tree from the placement and sizes a leaf
# buffer one step along CLOCK_TRIM_CELLS. The leaf that holds the latest register gets the next larger cell
# (at the largest, the buffer that drives it does), and the leaf that holds the earliest register the next
# smaller one, as long as its registers' clock slew stays within CLOCK_TRIM_MAX_SLEW. Each step is timed
# and kept only if it moves that leaf's end inwards and leaves the spread of the registers' late arrivals at
# the slow corner no wider; a leaf whose every step is taken back is not tried again on that side. Only
# buffers of the register tree change, never the macro gates' buffers or the gates, so the macro clock lead
# stays. The registers are those that sign-off counts for its skew: clock pins of flops, not of clock gates
# or macros.
# A kept step leaves the largest register clock slew within CLOCK_TRIM_MAX_SLEW, or, where a spare flop
# joined from far away already sets it above that, no larger than before. With the limit alone, release
# 2.1's trim took back the step that brought the spread from 35.5 to 30.0 ps and the largest slew from 61.0
# to 54.9 ps, and every other (run 034).

proc vrs_trim_leaves {clock} {
  set leaves {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $late] || ![string is double -strict $slew]} {
      error "clock trim: [get_full_name $pin] has no clock arrival"
    }
    set driver [[$iterm getNet] getFirstOutput]
    set leaf ""
    if {$driver ne "NULL"} {
      set leaf [[$driver getInst] getName]
      set cell [[[$driver getInst] getMaster] getName]
      if {![string match BUF* $cell] || [string match clkbuf_macro_* $leaf]} { set leaf "" }
    }
    dict lappend leaves $leaf [list $late $slew]
  }
  return $leaves
}

# {earliest latest median earliest_leaf latest_leaf} of the registers' late arrivals
proc vrs_trim_spread {leaves} {
  set lates {}
  dict for {leaf sinks} $leaves { foreach sink $sinks { lappend lates [list [lindex $sink 0] $leaf] } }
  set lates [lsort -real -index 0 $lates]
  list [lindex $lates 0 0] [lindex $lates end 0] [lindex $lates [expr {[llength $lates] / 2}] 0] \
    [lindex $lates 0 1] [lindex $lates end 1]
}

proc vrs_trim_state {clock} {
  estimate_parasitics -placement
  set leaves [vrs_trim_leaves $clock]
  lassign [vrs_trim_spread $leaves] low high median first_leaf last_leaf
  set slew 0.0
  dict for {leaf sinks} $leaves { foreach sink $sinks { set slew [expr {max($slew, [lindex $sink 1])}] } }
  list $leaves [expr {$high - $low}] $low $high $first_leaf $last_leaf $slew
}

# The cells after (1) or before (-1) an instance's own in CLOCK_TRIM_CELLS, nearest first.
proc vrs_trim_steps {name direction cells} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return {} }
  set step [lsearch -exact $cells [[$inst getMaster] getName]]
  if {$step < 0} { return {} }
  if {$direction > 0} { return [lrange $cells [expr {$step + 1}] end] }
  lreverse [lrange $cells 0 [expr {$step - 1}]]
}

proc vrs_trim_parent {name} {
  set inst [[ord::get_db_block] findInst $name]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set parent [$driver getInst]
  if {![string match BUF* [[$parent getMaster] getName]] || [string match clkbuf_macro_* [$parent getName]]} { return "" }
  $parent getName
}

proc vrs_clock_trim {clock} {
  set max_slew $::env(CLOCK_TRIM_MAX_SLEW)
  set cells $::env(CLOCK_TRIM_CELLS)
  set state [vrs_trim_state $clock]
  lassign $state leaves spread low high first_leaf last_leaf slew
  puts [format "clock trim: %s registers %.1f to %.1f ps late at the slow corner, spread %.1f ps" $clock $low $high $spread]
  set original {}
  set done {}
  set trials 0
  while {$trials < $::env(CLOCK_TRIM_TRIALS)} {
    # Candidates, tried in turn until one narrows the spread: the latest leaf's larger cells, then its
    # driver's; the earliest leaf's smaller cells. The cells of the list are not in the order of their delay
    # at every load, so each is timed.
    set candidates {}
    if {![dict exists $done late:$last_leaf] && $last_leaf ne ""} {
      foreach to [vrs_trim_steps $last_leaf 1 $cells] { lappend candidates [list late:$last_leaf $last_leaf $to] }
      set parent [vrs_trim_parent $last_leaf]
      if {$parent ne ""} {
        foreach to [vrs_trim_steps $parent 1 $cells] { lappend candidates [list late:$last_leaf $parent $to] }
      }
    }
    if {![dict exists $done early:$first_leaf] && $first_leaf ne ""} {
      set slews [lmap sink [dict get $leaves $first_leaf] { lindex $sink 1 }]
      if {[tcl::mathfunc::max {*}$slews] < $max_slew} {
        foreach to [vrs_trim_steps $first_leaf -1 $cells] { lappend candidates [list early:$first_leaf $first_leaf $to] }
      }
    }
    if {![llength $candidates]} break
    set kept 0
    foreach candidate $candidates {
      lassign $candidate key name to
      # A side whose cells were all taken back is done.
      if {[info exists last_key] && $last_key ne $key} { dict set done $last_key 1 }
      set last_key $key
      if {[incr trials] > $::env(CLOCK_TRIM_TRIALS)} break
      set from [[[[ord::get_db_block] findInst $name] getMaster] getName]
      if {![dict exists $original $name]} { dict set original $name $from }
      replace_cell $name $to
      detailed_placement
      set trial [vrs_trim_state $clock]
      lassign $trial new_leaves new_spread new_low new_high new_first new_last new_slew
      # Kept when the spread is no wider and the leaf's own end moved inwards; with two leaves at one end,
      # the spread narrows only once both have moved.
      lassign [split $key :] side leaf
      set before [lmap sink [dict get $leaves $leaf] { lindex $sink 0 }]
      set after [lmap sink [dict get $new_leaves $leaf] { lindex $sink 0 }]
      if {$side eq "late"} {
        set inwards [expr {[tcl::mathfunc::max {*}$after] < [tcl::mathfunc::max {*}$before] - 0.1}]
      } else {
        set inwards [expr {[tcl::mathfunc::min {*}$after] > [tcl::mathfunc::min {*}$before] + 0.1}]
      }
      if {$inwards && $new_spread <= $spread + 0.05 && $new_slew <= max($max_slew, $slew)} {
        puts [format "clock trim: %s %s -> %s keeps, %.1f (%s) to %.1f ps (%s), spread %.1f ps" $key $name \
          [regsub {_ASAP7.*} $to {}] $new_low $new_first $new_high $new_last $new_spread]
        set state $trial
        lassign $state leaves spread low high first_leaf last_leaf slew
        set kept 1
        break
      }
      replace_cell $name $from
      detailed_placement
      puts [format "clock trim: %s %s -> %s taken back, spread %.1f ps, largest slew %.1f ps" $key $name \
        [regsub {_ASAP7.*} $to {}] $new_spread $new_slew]
    }
    if {!$kept && [info exists last_key]} { dict set done $last_key 1 }
    unset -nocomplain last_key
  }
  set state [vrs_trim_state $clock]
  lassign $state leaves spread low high first_leaf last_leaf slew
  puts [format "clock trim: kept %.1f to %.1f ps late, spread %.1f ps, largest slew %.1f ps, %d trials" \
    $low $high $spread $slew $trials]
  dict for {name first} $original {
    set now [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {$now ne $first} { puts "clock trim: $name $first -> $now" }
  }
}
