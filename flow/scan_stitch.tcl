source $::env(FLOW_DIR)/scan_chains.tcl

# Buffer beside a port, or beside the flop while the port has no place yet
proc scan_port_buffer { block master name port inst } {
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  if { [$port getFirstPinPlacementStatus] ni {NONE UNPLACED} } {
    set box [$port getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  } else {
    lassign [$inst getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set chains_per_clock [dict create clk 15 hclk 1]
set max_flops 600
if { [info exists ::env(SCAN_MAX_FLOPS)] } {
  set max_flops $::env(SCAN_MAX_FLOPS)
}

set flops_by_clock [dict create clk {} hclk {}]
set root_cache [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set key [$clock_net getName]
  if { ![dict exists $root_cache $key] } {
    dict set root_cache $key [scan_clock_root $clock_net]
  }
  set root [dict get $root_cache $key]
  if { ![dict exists $flops_by_clock $root] } {
    error "scan_stitch: [$inst getName] is clocked from $root, not from clk or hclk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $root [list $inst $x $y]
}

# CHAIN ORDER
# Each chain takes one band of flops, sorted by y. Within the band it runs east
# along the lower half and back west along the upper half, so both of its ends
# lie on the west edge with the scan ports.
set chains {}
dict for {clock count} $chains_per_clock {
  set flops [lsort -integer -index 2 [lsort -integer -index 1 [dict get $flops_by_clock $clock]]]
  set total [llength $flops]
  if { $total < $count } {
    error "scan_stitch: $total $clock flops cannot fill $count chains"
  }
  if { $total > $count * $max_flops } {
    error "scan_stitch: $total $clock flops exceed $count chains of $max_flops"
  }
  set start 0
  for { set band 0 } { $band < $count } { incr band } {
    set size [expr { $total / $count + ($band < $total % $count ? 1 : 0) }]
    set members [lrange $flops $start [expr { $start + $size - 1 }]]
    incr start $size
    set half [expr { $size / 2 }]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr { $half - 1 }]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order {}
    foreach entry [concat $lower $upper] {
      lappend order [lindex $entry 0]
    }
    lappend chains [list $clock $order]
  }
}

# SCAN OUT PORTS
# Only ties, buffers and inverters may drive a scan_out, because that cone is
# removed once the port moves to its chain. Check all before rewiring any.
set tie_cones {}
for { set index 0 } { $index < [llength $chains] } { incr index } {
  set port [$block findBTerm "scan_out\[$index\]"]
  if { $port eq "NULL" } {
    error "scan_stitch: no port scan_out\[$index\]"
  }
  set cone {}
  set net [$port getNet]
  while { $net ne "NULL" } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set inputs [scan_signal_iterms $inst INPUT]
    lappend cone $inst
    if { [string match TIE* [[$inst getMaster] getName]] } {
      break
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "scan_stitch: scan_out\[$index\] is driven by [$inst getName], not by a tie"
    }
  }
  lappend tie_cones $cone
}

# STITCH
# Each scan port keeps one buffer. A port buffer that placement put in is
# reused, and a port without one gets a new buffer beside it.
set scan_data_tie [$block findNet scan_si_tie]
if { $scan_data_tie eq "NULL" } {
  error "scan_stitch: no scan_si_tie net, so scan_insert.tcl has not run"
}
set tied [expr { [llength [$scan_data_tie getITerms]] - 1 }]

if { [info exists ::env(MIN_BUF_CELL_AND_PORTS)] } {
  lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_in buffer_out
} else {
  lassign {BUFx2_ASAP7_75t_R A Y} buffer_cell buffer_in buffer_out
}
set buffer_master [[ord::get_db] findMaster $buffer_cell]
if { $buffer_master eq "NULL" } {
  error "scan_stitch: no buffer cell $buffer_cell"
}

set added 0
for { set index 0 } { $index < [llength $chains] } { incr index } {
  lassign [lindex $chains $index] clock order
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if { $in_port eq "NULL" } {
    error "scan_stitch: no port scan_in\[$index\]"
  }
  set port_net [$in_port getNet]
  if { $port_net eq "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $port_net
  }
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set net NULL
  set port_buffer [expr { [llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL" }]
  if { $port_buffer ne "NULL" && [string match BUF* [[$port_buffer getMaster] getName]] } {
    set output [$port_buffer getFirstOutput]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
      $output connect $net
    } elseif { [scan_net_loads $net] > 0 } {
      set net NULL
    }
  }
  if { $net eq "NULL" } {
    set buffer [scan_port_buffer $block $buffer_master "scan_in_buf_$index" $in_port [lindex $order 0]]
    [$buffer findITerm $buffer_in] connect $port_net
    set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm $buffer_out] connect $net
    incr added
  }

  foreach inst $order {
    if { [string match *sync_q* [$inst getName]] } {
      error "scan_stitch: synchronizer flop [$inst getName] in chain $index"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $net
    }
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  set cone [lindex $tie_cones $index]
  set driver [lindex $cone 0]
  if { $driver ne "" && [string match BUF* [[$driver getMaster] getName]] } {
    set buffer_input [lindex [scan_signal_iterms $driver INPUT] 0]
    $buffer_input disconnect
    $buffer_input connect $net
    lset tie_cones $index [lrange $cone 1 end]
  } else {
    set buffer [scan_port_buffer $block $buffer_master "scan_out_buf_$index" $out_port [lindex $order end]]
    [$buffer findITerm $buffer_in] connect $net
    set port_net [odb::dbNet_create $block "scan_out_${index}_buffered"]
    [$buffer findITerm $buffer_out] connect $port_net
    $out_port disconnect
    $out_port connect $port_net
    incr added
  }
}

# DEAD TIES
set removed [dict create]
foreach cone [concat $tie_cones [list [list [$block findInst scan_si_tie]]]] {
  foreach inst $cone {
    if { $inst eq "NULL" || [dict exists $removed $inst] } {
      continue
    }
    set outputs [scan_signal_iterms $inst OUTPUT]
    set loaded 0
    foreach output $outputs {
      set net [$output getNet]
      if { $net ne "NULL" && [scan_net_loads $net] > 0 } {
        set loaded 1
      }
    }
    if { $loaded } {
      break
    }
    foreach output $outputs {
      set net [$output getNet]
      $output disconnect
      if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        odb::dbNet_destroy $net
      }
    }
    dict set removed $inst 1
    odb::dbInst_destroy $inst
  }
}
if { [$block findNet scan_si_tie] ne "NULL" } {
  error "scan_stitch: scan flops outside every chain still hang on scan_si_tie"
}

# CHAIN LIST
if { [info exists ::env(SCAN_CHAIN_LIST)] } {
  set list_path $::env(SCAN_CHAIN_LIST)
} else {
  set list_path $::env(RESULTS_DIR)/scan_chains.json
}
scan_write_chain_list $block $chains $list_path
file copy -force $list_path $::env(RESULTS_DIR)/3_scan_chains.json
set stitched 0
foreach chain $chains {
  incr stitched [llength [lindex $chain 1]]
}

if { $stitched != $tied } {
  error "scan_stitch: $stitched flops stitched, but $tied scan inputs were tied"
}
puts "scan_stitch: $stitched flops in [llength $chains] chains, $added port buffers added, [dict size $removed] tie and port cells removed"
puts "scan_stitch: chain list in $list_path"
