foreach name {PLATFORM_DIR CONTEXT_CORNER BLOCK_LEF BLOCK_LIB CONTEXT_NETLIST REFERENCE_ARRIVAL SLACK_OUT} {
  if {![info exists ::env($name)]} {
    puts "context_slack: FAIL: $name is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set corner $::env(CONTEXT_CORNER)
set here [file dirname [info script]]
source $here/port_slack.tcl

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(BLOCK_LEF)

# The driver is a BUFx2 of the LVT library, as in the block's constraints.
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*]] 0]
read_liberty $::env(BLOCK_LIB)
set channel [open $::env(BLOCK_LIB)]
set header [read $channel 1000]
close $channel
if {![regexp {derate this cell's delay by ([0-9]+\.[0-9]+)} $header -> ::block_early_derate]} {
  puts "context_slack: FAIL: $::env(BLOCK_LIB) names no early derate"
  exit 1
}
read_verilog $::env(CONTEXT_NETLIST)
link_design vrs_sampler_context

# FLOORPLAN
# The die leaves 40 um around the block. It is set on the database because the context has no rows.
set master [[ord::get_db] findMaster vrs_sampler]
set margin [ord::microns_to_dbu 40]
[ord::get_db_block] setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] \
  [expr {[$master getHeight] + 2 * $margin}]]
place_inst -name u_block -location {40 40} -status FIRM

# REFERENCE ARRIVALS
set channel [open $::env(REFERENCE_ARRIVAL)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] clock pin early late
  set reference($clock,early) $early
  set reference($clock,late) $late
}
close $channel

# The clocks are propagated so that the block's clock pins see the drive delay of the BUFx2, as the
# block's registers and reference pins do. A grade names its own constraints in CONTEXT_SDC.
set context_sdc [expr {[info exists ::env(CONTEXT_SDC)] ? $::env(CONTEXT_SDC) : "$here/context.sdc"}]
if {![file isfile $context_sdc]} {
  puts "context_slack: FAIL: no file at $context_sdc"
  exit 1
}
source $context_sdc
set_propagated_clock [all_clocks]

# PORTS
write_port_slack $::env(SLACK_OUT)
puts "context_slack: $corner written to $::env(SLACK_OUT)"
