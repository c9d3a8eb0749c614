proc port_slack {side port} {
  set anchor [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [sta::find_timing_paths -path_delay $side $anchor $port -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} { return "-" }
  format %.2f [get_property [lindex $ends 0] slack]
}

# Slack in ps, or "-" where a side has no constrained path. The clock sources are written as "-" because
# their paths are the registers' own.
proc write_port_slack {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  foreach port [get_ports *] { dict set ports [get_full_name $port] $port }
  set channel [open $file w]
  puts $channel "port\tdirection\tsetup\thold"
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      puts $channel "$name\t$direction\t-\t-"
    } else {
      puts $channel "$name\t$direction\t[port_slack max $port]\t[port_slack min $port]"
    }
  }
  close $channel
}
