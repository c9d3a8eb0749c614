proc fail {message} {
  puts "eco_picture: FAIL: $message"
  exit 1
}

# INPUTS
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_128x64.lef
foreach file [concat $lefs [list $::env(PICTURE_DEF) $::env(PICTURE_TABLE)]] {
  if {![file isfile $file]} { fail "no file at $file" }
}
foreach lef $lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# USED SPARES AND CHANGED NETS
# The connection table names the spares that the change uses and the nets that it wires.
set cells {}
set nets {}
set table [open $::env(PICTURE_TABLE)]
foreach line [split [read $table] "\n"] {
  lassign [split $line "\t"] step name pin net
  if {$step ni {patch delay}} continue
  if {[string match spare_* $name]} { dict set cells $name 1 }
  if {[$block findNet $net] eq "NULL"} { fail "no net $net" }
  dict set nets $net 1
}
close $table
puts "eco_picture: [dict size $cells] used spares and [dict size $nets] nets marked"

# PICTURE
# The marked cells and nets are drawn by adding them to the selection; the rest of the layout shows its
# cells only.
file delete -force $::env(PICTURE_OUT)
gui::show {
  foreach name [dict keys $cells] { gui::selection_add_inst $name }
  foreach name [dict keys $nets] { gui::selection_add_net $name }
  save_image -width 1400 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_OUT)
} false
if {![file isfile $::env(PICTURE_OUT)]} { fail "no picture written to $::env(PICTURE_OUT)" }
