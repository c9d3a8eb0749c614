# The router's rule check on the final layout around every changed net: each net's wiring box, grown by
# half a micron, is checked, and a marker that names a changed net fails. Run in the router with ECO_DEF,
# ECO_NETS (one net a line), ECO_REPORT and PLATFORM_DIR.

proc fail {message} {
  puts "eco_drc: FAIL: $message"
  exit 1
}

foreach name {ECO_DEF ECO_NETS ECO_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {ECO_DEF ECO_NETS} {
  if {![file isfile $::env($name)]} { fail "no file at $::env($name)" }
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set margin [expr {[$block getDbUnitsPerMicron] / 2}]

# CHANGED NETS
set changed {}
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  dict set changed $name $net
}
close $list

# CHECK
set boxes 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  drt::check_drc -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] -marker_name eco_$boxes \
    -output_file [file rootname $::env(ECO_REPORT)]_$boxes.rpt
  incr boxes
}

# MARKERS
# Each box's markers sit in a category of its own, one subcategory a rule. Boxes overlap, so a marker is
# counted once by its rule, place and sources.
set found {}
set others 0
foreach category [$block getMarkerCategories] {
  if {![string match eco_* [$category getName]]} continue
  foreach rule [$category getMarkerCategories] {
    foreach marker [$rule getMarkers] {
      set names {}
      foreach source [$marker getSources] {
        if {[$source getObjectType] == $odb::dbNetObj} { lappend names [$source getName] }
      }
      set box [$marker getBBox]
      set touched [lmap name $names { expr {[dict exists $changed $name] ? $name : [continue]} }]
      if {[llength $touched]} {
        set place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set found [list [$rule getName] $place [lsort $names]] 1
      } else {
        incr others
      }
    }
  }
}
set out [open $::env(ECO_REPORT) w]
foreach key [dict keys $found] {
  lassign $key rule place names
  puts $out "$rule between [join $names { and }] at $place"
}
close $out
puts "eco_drc: $boxes wiring boxes of [dict size $changed] changed nets checked, [dict size $found] markers on changed nets, $others on other nets only"
if {[dict size $found]} { fail "[dict size $found] markers on changed nets, see $::env(ECO_REPORT)" }
puts "ECO DRC END"
