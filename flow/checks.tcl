source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/regions.tcl

set report [open $::env(CHECK_REPORT) w]
set failures 0
proc fail {text} {
  upvar #0 report report failures failures
  puts $report "FAIL $text"
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  upvar #0 report report
  puts $report "PASS $text"
}

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CONSTRAINTS THAT MATCH NOTHING
# Each name or pattern that an SDC query gives is looked up alone, so that one which matches nothing is
# found beside others that do. A -quiet query, or one by -of_objects, is the SDC's own choice.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::vrs_checked_$command
  proc ::$command {args} [format {
    set found [uplevel 1 [list ::vrs_checked_%1$s {*}$args]]
    if {"-quiet" ni $args && "-of_objects" ni $args} {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-filter"} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {[llength [::vrs_checked_%1$s -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "%1$s $pattern"
        }
      }
    }
    return $found
  } $command]
}
if {[info exists ::env(CHECK_TREE_BUILT)]} { set ::clock_tree_built 1 }
set sdc_name [file tail $::env(CHECK_SDC)]
if {[catch { read_sdc $::env(CHECK_SDC) } message]} {
  fail "$sdc_name: read stopped: $message"
}
foreach query [lsort -unique $::unmatched] { fail "$sdc_name: matches nothing: $query" }
if {[llength $::unmatched] == 0} { pass "$sdc_name: every name and pattern matches" }

# UNCONSTRAINED ENDPOINTS
# Timing runs once first, so that the libraries' own warnings stay out of the check's report.
report_worst_slack > $::env(CHECK_REPORT).slack
set setup_file $::env(CHECK_REPORT).setup
check_setup -verbose > $setup_file
set stream [open $setup_file]
set lines [split [string trim [read $stream]] \n]
close $stream

# The router's check_setup also lists input ports that drive nothing (their port buffers gone after
# repair) as unconstrained endpoints. Those are noted; every other line fails.
proc vrs_unused_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
  set net [$bterm getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}
set failures_before $failures
set section ""
set listed 0
set unused {}
foreach line $lines {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
    set section endpoints
    continue
  }
  if {[string match Warning:* $line]} { set section other }
  if {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    if {[vrs_unused_input $name]} { lappend unused $name; continue }
  }
  fail "$sdc_name: check_setup: $line"
}
if {[info exists count] && $listed != $count} {
  fail "$sdc_name: check_setup counted $count unconstrained endpoints and listed $listed"
}
if {[llength $unused]} {
  puts $report "NOTE $sdc_name: [llength $unused] input ports drive nothing: [lsort -dictionary $unused]"
}
if {$failures == $failures_before} { pass "$sdc_name: check_setup is clean" }

# MACROS
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set failures_before $failures
if {[llength $macros] != 10} { fail "macros: [llength $macros] found, 10 expected" }
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name: status [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { fail "macro $name: orientation [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name: outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name: off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
      fail "macro $name: row [$row getName] runs under it"
      break
    }
  }
}
if {$failures == $failures_before} { pass "macros: [llength $macros] placed legally" }

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr unconnected] <= 20} { fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$unconnected > 20} { fail "supply: [expr {$unconnected - 20}] more supply pins unconnected" }
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "supply: no net $net_name"; continue }
  if {[llength [$net getBTerms]] == 0} { fail "supply: $net_name has no block pin" }
  # Cells of a global placement stand off the rows, so only the grid itself is checked there.
  set stage_option [expr {[info exists ::env(CHECK_PLACED)] ? "" : "-floorplanning"}]
  if {[catch { check_power_grid -net $net_name {*}$stage_option } message]} {
    fail "supply: check_power_grid $net_name: $message"
  }
}
if {$unconnected == 0} { pass "supply: every supply pin is on its net" }

close $report
if {$failures} {
  puts "checks: $failures failures, see $::env(CHECK_REPORT)"
  exit 1
}
puts "checks: all passed, see $::env(CHECK_REPORT)"
