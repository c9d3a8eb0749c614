proc fail {message} {
  puts "spare_picture: FAIL: $message"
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

# SPARES
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares [$inst getName] }
}
if {![llength $spares]} { fail "$::env(PICTURE_DEF) holds no spare cells" }
puts "spare_picture: [llength $spares] spare and tie cells marked"

# PICTURE
# The spares are marked by adding them to the selection, which draws them in solid yellow.
file delete -force $::env(PICTURE_OUT)
gui::show {
  foreach name $spares { gui::selection_add_inst $name }
  save_image -width 1400 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_OUT)
} false
if {![file isfile $::env(PICTURE_OUT)]} { fail "no picture written to $::env(PICTURE_OUT)" }
