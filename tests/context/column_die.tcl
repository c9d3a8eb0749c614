# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(BLOCK_LEF)
read_lef $::env(NEIGHBOUR_LEF)
read_verilog $::env(CONTEXT_NETLIST)
link_design vrs_sampler_context

# NEIGHBOURS
# The top netlist is the strip context's, so the neighbours are added here. Each neighbour pin joins the
# net of the block's pin of its name, which also holds the top port that carries the budget.
set db [ord::get_db]
set block [ord::get_db_block]
foreach {instance cell} {u_west vrs_column_west u_east vrs_column_east} {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    puts "$session: FAIL: $::env(NEIGHBOUR_LEF) holds no $cell"
    exit 1
  }
  set neighbour [odb::dbInst_create $block $master $instance]
  foreach iterm [$neighbour getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "$session: FAIL: $instance/$name has no net of its name in the context"
      exit 1
    }
    $iterm connect $net
  }
}

# FLOORPLAN
# The neighbours stand 10 um from the block's west and east edges and span its height. The die leaves
# 40 um north and south of the block. It is set on the database because the context has no rows.
set gap [ord::microns_to_dbu 10]
set margin [ord::microns_to_dbu 40]
set block_master [$db findMaster vrs_sampler]
set west_width [[$db findMaster vrs_column_west] getWidth]
set east_width [[$db findMaster vrs_column_east] getWidth]
set block_x [expr {$west_width + $gap}]
set east_x [expr {$block_x + [$block_master getWidth] + $gap}]
$block setDieArea [odb::new_Rect 0 0 [expr {$east_x + $east_width}] [expr {[$block_master getHeight] + 2 * $margin}]]
foreach {instance x} [list u_west 0 u_block $block_x u_east $east_x] {
  place_inst -name $instance -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $margin]] -status FIRM
}
