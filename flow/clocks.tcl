# Clock pins of a macro instance, from its Liberty view.
proc vrs_macro_clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property [get_property $pin liberty_port] is_clock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The port that a clock net comes from through buffers and an even number of inverters, or "" behind any
# other cell, such as a clock gate.
proc vrs_clock_root {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted % 2 ? "" : [$bterm getName]}] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inverted
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return ""
}

# Held clock pins {iterm root} grouped by macro instance name.
proc vrs_group_clock_pins {held} {
  set grouped {}
  foreach pin $held {
    dict lappend grouped [[[lindex $pin 0] getInst] getName] $pin
  }
  return $grouped
}
