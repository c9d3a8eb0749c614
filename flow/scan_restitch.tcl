source $::env(FLOW_DIR)/scan_chains.tcl

# CHAINS AS STITCHED AFTER PLACEMENT
set block [ord::get_db_block]
set chains [scan_trace_chains $block]

proc restitch_leaf_changes { flops } {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if { $previous ne "" && $leaf ne $previous } {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Flops of one leaf in nearest-neighbour order from a point
proc restitch_walk { insts x y } {
  set order {}
  while { [llength $insts] > 0 } {
    set best 0
    set best_distance ""
    for { set index 0 } { $index < [llength $insts] } { incr index } {
      lassign [[lindex $insts $index] getLocation] inst_x inst_y
      set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

# Clock nets from the port down to a leaf, through buffers, inverters and clock gates
proc restitch_tree_path { net } {
  global restitch_paths
  set start $net
  if { [dict exists $restitch_paths $start] } {
    return [dict get $restitch_paths $start]
  }
  set path [list $net]
  while { [llength [$net getBTerms]] == 0 } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[lindex [scan_signal_iterms $inst INPUT] 0] getNet]
    }
    if { $net eq "NULL" } {
      break
    }
    set path [linsert $path 0 $net]
  }
  dict set restitch_paths $start $path
  return $path
}

# Depth-first order of the tree: at the first net where two paths part, the branch whose chain flops lie
# further along the sweep comes later. A leaf that drives a gate above another leaf comes first.
proc restitch_compare { a b } {
  global restitch_paths restitch_node_x restitch_direction
  set path_a [dict get $restitch_paths $a]
  set path_b [dict get $restitch_paths $b]
  for { set depth 0 } { 1 } { incr depth } {
    set node_a [lindex $path_a $depth]
    set node_b [lindex $path_b $depth]
    if { $node_a eq "" || $node_b eq "" } {
      return [expr { [llength $path_a] - [llength $path_b] }]
    }
    if { $node_a ne $node_b } {
      set difference [expr { $restitch_direction * ([dict get $restitch_node_x $node_a] - [dict get $restitch_node_x $node_b]) }]
      if { $difference != 0 } {
        return [expr { $difference < 0 ? -1 : 1 }]
      }
      return [string compare $node_a $node_b]
    }
  }
}

# Leaves of one half of a chain in tree order along the sweep
proc restitch_sort_leaves { leaves x_sum counts direction } {
  global restitch_node_x restitch_direction
  set sums [dict create]
  set totals [dict create]
  foreach leaf $leaves {
    foreach node [restitch_tree_path $leaf] {
      if { ![dict exists $sums $node] } {
        dict set sums $node 0
      }
      dict set sums $node [expr { [dict get $sums $node] + [dict get $x_sum $leaf] }]
      dict incr totals $node [dict get $counts $leaf]
    }
  }
  set restitch_node_x [dict create]
  dict for {node sum} $sums {
    dict set restitch_node_x $node [expr { $sum / double([dict get $totals $node]) }]
  }
  set restitch_direction $direction
  return [lsort -command restitch_compare $leaves]
}

set ::restitch_paths [dict create]

# NEW ORDER
# Each chain keeps its members, its clock and its two end flops. The flops between are gathered by the
# net that clocks them, so that a link mostly joins two flops of one leaf and clock reconvergence removes
# the skew of the tree from its hold check. The placement order runs east along the lower half of the
# band and back west along the upper half. A leaf joins the half that holds most of its flops, and the
# leaves of each half follow the tree depth first, so that a link between leaves mostly joins branches
# that part low in the tree.
set new_chains {}
set changes_before 0
set changes_after 0
foreach chain $chains {
  lassign $chain clock flops
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set first_leaf [[$first findITerm CLK] getNet]
  set last_leaf [[$last findITerm CLK] getNet]
  set half [expr { [llength $flops] / 2 }]
  set members [dict create]
  set position_sum [dict create]
  set x_sum [dict create]
  set position 0
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend members $leaf $inst
    dict incr position_sum $leaf [incr position]
    dict incr x_sum $leaf [lindex [$inst getLocation] 0]
  }

  set lower {}
  set upper {}
  set counts [dict create]
  dict for {leaf insts} $members {
    dict set counts $leaf [llength $insts]
    if { $leaf eq $first_leaf || $leaf eq $last_leaf } {
      continue
    }
    if { [dict get $position_sum $leaf] / double([llength $insts]) < $half } {
      lappend lower $leaf
    } else {
      lappend upper $leaf
    }
  }
  set leaves {}
  if { $first_leaf ne $last_leaf && [dict exists $members $first_leaf] } {
    lappend leaves $first_leaf
  }
  lappend leaves {*}[restitch_sort_leaves $lower $x_sum $counts 1]
  lappend leaves {*}[restitch_sort_leaves $upper $x_sum $counts -1]
  if { [dict exists $members $last_leaf] } {
    lappend leaves $last_leaf
  }

  set order [list $first]
  lassign [$first getLocation] x y
  foreach leaf $leaves {
    set walk [restitch_walk [dict get $members $leaf] $x $y]
    lappend order {*}$walk
    lassign [[lindex $walk end] getLocation] x y
  }
  lappend order $last

  if { [llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops] } {
    error "scan_restitch: the new order of a $clock chain lost or repeated flops"
  }
  incr changes_before [restitch_leaf_changes $flops]
  incr changes_after [restitch_leaf_changes $order]
  lappend new_chains [list $clock $order]
}

# REWIRE
# Every scan input but the first of each chain moves to the QN net of its new predecessor. Buffers and
# inverters that only fed the old links are left without loads and removed.
set old_nets {}
foreach chain $new_chains {
  set order [lindex $chain 1]
  for { set index 1 } { $index < [llength $order] } { incr index } {
    set scan_input [[lindex $order $index] findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
    set output [[lindex $order [expr { $index - 1 }]] findITerm QN]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[[lindex $order [expr { $index - 1 }]] getName]_scan_q"]
      $output connect $net
    }
    $scan_input connect $net
  }
}

set removed 0
set destroyed [dict create]
set pending [lsort -unique $old_nets]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { $net eq "NULL" || [dict exists $destroyed $net] || [scan_net_loads $net] > 0 } {
    continue
  }
  set driver [scan_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
    continue
  }
  set inputs [scan_signal_iterms $inst INPUT]
  set input_net [[lindex $inputs 0] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict set destroyed $net 1
  incr removed
  if { $input_net ne "NULL" } {
    lappend pending $input_net
  }
}

# CHECK AND CHAIN LIST
set traced [scan_trace_chains $block]
if { $traced ne $new_chains } {
  error "scan_restitch: the chains traced after rewiring differ from the new order"
}
if { [info exists ::env(SCAN_CHAIN_LIST)] } {
  set list_path $::env(SCAN_CHAIN_LIST)
} else {
  set list_path $::env(RESULTS_DIR)/scan_chains.json
}
scan_write_chain_list $block $new_chains $list_path
file copy -force $list_path $::env(RESULTS_DIR)/4_scan_chains.json
puts "scan_restitch: links between leaves $changes_before before, $changes_after after"
puts "scan_restitch: $removed buffers and inverters of old links removed"
puts "scan_restitch: chain list in $list_path"
