set session context_column_slack
foreach name {PLATFORM_DIR CONTEXT_CORNER BLOCK_LEF BLOCK_LIB NEIGHBOUR_LEF CONTEXT_NETLIST REFERENCE_ARRIVAL
  SLACK_OUT} {
  if {![info exists ::env($name)]} {
    puts "$session: FAIL: $name is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(CONTEXT_CORNER)
set here [file dirname [info script]]
source $here/port_slack.tcl

# LIBRARIES
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*]] 0]
read_liberty $::env(BLOCK_LIB)
set channel [open $::env(BLOCK_LIB)]
set header [read $channel 1000]
close $channel
if {![regexp {derate this cell's delay by ([0-9]+\.[0-9]+)} $header -> ::block_early_derate]} {
  puts "$session: FAIL: $::env(BLOCK_LIB) names no early derate"
  exit 1
}

source $here/column_die.tcl

# REFERENCE ARRIVALS
set channel [open $::env(REFERENCE_ARRIVAL)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] clock pin early late
  set reference($clock,early) $early
  set reference($clock,late) $late
}
close $channel

# CONSTRAINTS
set context_sdc [expr {[info exists ::env(CONTEXT_SDC)] ? $::env(CONTEXT_SDC) : "$here/context.sdc"}]
if {![file isfile $context_sdc]} {
  puts "$session: FAIL: no file at $context_sdc"
  exit 1
}
source $context_sdc
set_propagated_clock [all_clocks]

# PORTS
write_port_slack $::env(SLACK_OUT)
puts "$session: $corner written to $::env(SLACK_OUT)"
