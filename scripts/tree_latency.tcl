source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB)] [file rootname [file tail $::env(ODB)]].sdc

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc latency_range {label} {
  set low ""
  set high ""
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    if {$low eq "" || $late < $low} { set low $late }
    if {$high eq "" || $late > $high} { set high $late }
  }
  if {$low eq ""} {
    puts "tree_latency: FAIL: no clk register with an arrival"
    exit 1
  }
  puts [format "tree_latency: %s: clk registers %.1f to %.1f ps, range %.1f ps" $label $low $high [expr {$high - $low}]]
}

latency_range "[file tail $::env(ODB)]"

# The macro clock buffers of the clock tree stage's own hook load the tree above the leaves. Taken off
# here, in this session only, the tree is timed as the tree builder loaded it.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} continue
  [$inst findITerm A] disconnect
  incr detached
}
if {!$detached} {
  puts "tree_latency: FAIL: no macro clock buffer found"
  exit 1
}
estimate_parasitics -placement
latency_range "without the $detached macro clock buffers"
