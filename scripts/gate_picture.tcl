proc fail {message} {
  puts "gate_picture: FAIL: $message"
  exit 1
}

# INPUTS
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_128x64.lef
foreach file [concat $lefs [list $::env(PICTURE_DEF)]] {
  if {![file isfile $file]} { fail "no file at $file" }
}
foreach lef $lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# MACRO CLOCK GATES AND SPARES
set gates {}
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $name
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      foreach sink [$net getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} { lappend gates $name; break }
      }
    }
  }
}
if {[llength $gates] != 12} { fail "[llength $gates] gates drive macro clock pins, not 12" }
if {![llength $spares]} { fail "$::env(PICTURE_DEF) holds no spare cells" }
puts "gate_picture: [llength $gates] macro clock gates and [llength $spares] spare and tie cells marked"

# PICTURES
# The gates are selected, which draws them in solid yellow, with a short ruler below each one so that the
# small cells can be found, and the spares are highlighted. The second picture shows bank group W's macros
# with their gates.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top [expr {double([$die yMax]) / $dbu}]
file delete -force $::env(PICTURE_OUT) $::env(PICTURE_DETAIL_OUT)
gui::show {
  foreach name $spares { gui::highlight_inst $name 3 }
  foreach name $gates {
    gui::selection_add_inst $name
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu)}]
    gui::add_ruler $x [expr {$y - 6.0}] $x $y
  }
  save_image -width 1400 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_OUT)
  save_image -area [list 0 [expr {$top - 48.0}] 80 $top] -width 1400 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_DETAIL_OUT)
} false
foreach picture [list $::env(PICTURE_OUT) $::env(PICTURE_DETAIL_OUT)] {
  if {![file isfile $picture]} { fail "no picture written to $picture" }
}
