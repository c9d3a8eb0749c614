# PINS OF THE RELEASE ABSTRACT
# The grade drops into the 1.0 GHz part's place, so every signal pin takes the layer and shape that the
# release abstract in PIN_SOURCE_LEF gives it, rather than a place of its own netlist's choosing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set file [open $::env(PIN_SOURCE_LEF)]
set pin ""
set layer ""
set shapes {}
foreach line [split [read $file] \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {[regexp {^  END (\S+)$} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
  }
}
close $file

set placed 0
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} { lappend missing $name; continue }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] { lappend box [expr {round($value * $dbu)}] }
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
  }
  $bpin setPlacementStatus FIRM
  incr placed
}
if {[llength $missing]} { error "the release abstract has no pin for: $missing" }
puts "pin_place: $placed pins placed as in $::env(PIN_SOURCE_LEF)"
