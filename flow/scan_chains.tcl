proc scan_signal_iterms { inst io_type } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getIoType] eq $io_type } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc scan_net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return [expr { $loads + [llength [$net getBTerms]] }]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind buffers, inverters and clock gates
proc scan_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [llength [scan_signal_iterms $inst INPUT]] == 1 } {
      set net [[lindex [scan_signal_iterms $inst INPUT] 0] getNet]
    } else {
      return "[$inst getName] ($master)"
    }
    if { $net eq "NULL" } {
      return "open input of [$inst getName]"
    }
  }
  return "no port within 64 cells"
}

proc scan_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Scan inputs and scan_out ports that a net reaches through buffers and inverters
proc scan_stops { net } {
  set stops {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend stops $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend stops $iterm
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $stops
}

# Chains as wired, each {clock flops}, traced from scan_in[i] to scan_out[i]
proc scan_trace_chains { block } {
  set chains {}
  for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] ne "NULL" } { incr index } {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while { 1 } {
      set stops [scan_stops $net]
      if { [llength $stops] != 1 } {
        error "scan chain $index: [llength $stops] scan inputs or outputs follow flop [llength $flops]"
      }
      set stop [lindex $stops 0]
      if { [string match scan_out* [$stop getName]] } {
        if { [$stop getName] ne "scan_out\[$index\]" } {
          error "scan chain $index ends on [$stop getName]"
        }
        break
      }
      set inst [$stop getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if { [llength $flops] == 0 } {
      error "scan chain $index holds no flops"
    }
    set clock [scan_clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
    lappend chains [list $clock $flops]
  }
  return $chains
}

proc scan_write_chain_list { block chains list_path } {
  set stream [open $list_path w]
  puts $stream "\{"
  puts $stream "  \"design\": [scan_json_string [$block getName]],"
  puts $stream "  \"chains\": \["
  for { set index 0 } { $index < [llength $chains] } { incr index } {
    lassign [lindex $chains $index] clock order
    set length [llength $order]
    set wire 0
    set previous {}
    set names {}
    foreach inst $order {
      lassign [$inst getLocation] x y
      if { $previous ne "" } {
        set wire [expr { $wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
      }
      set previous [list $x $y]
      lappend names "      [scan_json_string [$inst getName]]"
    }
    puts $stream "    \{"
    puts $stream "      \"index\": $index,"
    puts $stream "      \"clock\": \"$clock\","
    puts $stream "      \"scan_in\": \"scan_in\[$index\]\","
    puts $stream "      \"scan_out\": \"scan_out\[$index\]\","
    puts $stream "      \"length\": $length,"
    puts $stream "      \"inversions\": $length,"  ;# each flop shifts through its QN
    puts $stream "      \"flops\": \["
    puts $stream [join $names ",\n"]
    puts $stream "      \]"
    puts $stream "    \}[expr { $index < [llength $chains] - 1 ? {,} : {} }]"
    puts [format "scan_chains: chain %2d  %-4s  %4d flops  %8.1f um between flops" \
      $index $clock $length [expr { $wire / double([$block getDbUnitsPerMicron]) }]]
  }
  puts $stream "  \]"
  puts $stream "\}"
  close $stream
}
