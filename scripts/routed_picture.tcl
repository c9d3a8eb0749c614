proc fail {message} {
  puts "routed_picture: FAIL: $message"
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

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} { fail "$::env(PICTURE_DEF) holds no routed nets" }
puts "routed_picture: $routed routed nets"

# PICTURE
# Supply nets, cell outlines and the macros' own pins and blockages are hidden, so the signal wires of M1 to
# M7 stay visible over the whole block.
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Shape Types/Pins} false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(PICTURE_OUT)
