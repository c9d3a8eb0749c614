source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/clocks.tcl

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers. Their
# clock pins leave the clock net for the build and join a leaf net of the register tree afterwards.
set ::vrs_macro_clocks {}
foreach inst [concat [vrs_macros $::vrs_bank_master] [vrs_macros $::vrs_queue_master]] {
  set pins [vrs_macro_clock_pins $inst]
  if {[llength $pins] == 0} { error "no clock pin found on [$inst getName]" }
  foreach iterm $pins {
    set root [vrs_clock_root [$iterm getNet]]
    if {$root eq ""} { error "[$inst getName]/[[$iterm getMTerm] getName] is not clocked straight from a port" }
    lappend ::vrs_macro_clocks [list $iterm $root]
    $iterm disconnect
  }
}
puts "cts: [llength $::vrs_macro_clocks] macro clock pins held off the tree"
