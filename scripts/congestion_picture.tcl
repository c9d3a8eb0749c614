proc fail {message} {
  puts "congestion_picture: FAIL: $message"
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

# GLOBAL ROUTE
# The routed wires go, and the layout is routed again at the flow's 25% adjustment, which the map shows.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion

# PICTURE
file delete -force $::env(PICTURE_OUT)
gui::show {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -width 700 \
    -display_option {Layers/* false} \
    -display_option {Instances/* false} \
    $::env(PICTURE_OUT)
} false
if {![file isfile $::env(PICTURE_OUT)]} { fail "no picture written to $::env(PICTURE_OUT)" }
puts "congestion_picture: wrote $::env(PICTURE_OUT)"
