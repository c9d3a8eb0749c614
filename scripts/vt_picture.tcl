proc fail {message} {
  puts "vt_picture: FAIL: $message"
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

# CELL COUNT
# The ASAP7 libraries class the DECAP cells as CORE SPACER like the fillers, so the type check drops fillers,
# decaps and taps together. Tie cells stay in the count.
set cells 0
set slvt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { continue }
  if {![$inst isPlaced]} { continue }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend slvt_cells [$inst getName] }
}
if {$cells == 0} { fail "$::env(PICTURE_DEF) holds no placed standard cells" }
if {[llength $slvt_cells] == 0} { fail "$::env(PICTURE_DEF) holds no SLVT cells" }
puts [format "vt_picture: %d SLVT cells of %d (%.1f%%)" [llength $slvt_cells] $cells \
  [expr {100.0 * [llength $slvt_cells] / $cells}]]

# PICTURE
# Selection needs the GUI, so a hidden one is opened for the drawing. The SLVT cells are marked by adding
# them to the selection, which draws them in solid yellow. select -highlight was tried and matches master
# names only exactly, at about a second per master.
file delete -force $::env(PICTURE_OUT)
gui::show {
  foreach name $slvt_cells { gui::selection_add_inst $name }
  save_image -width 1400 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_OUT)
} false
if {![file isfile $::env(PICTURE_OUT)]} { fail "no picture written to $::env(PICTURE_OUT)" }
