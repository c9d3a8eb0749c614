set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND SCAN DATA TIE
set scan_port [$block findBTerm scan_en]
if { $scan_port eq "NULL" } {
  error "scan_insert: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

if { [info exists ::env(TIELO_CELL_AND_PORT)] } {
  lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
  set tie_master [$db findMaster $tie_cell]
} else {
  set tie_master NULL
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if { $tie_master eq "NULL" && [string match TIELOx1_* [$master getName]] } {
        set tie_master $master
      }
    }
  }
  set tie_pin L
}
if { $tie_master eq "NULL" } {
  error "scan_insert: no tie-low cell found"
}

# Every scan data input hangs on this one tie until scan_stitch.tcl runs. Run
# no timing repair between the two hooks, because it would buffer the net.
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set scan_data_tie [odb::dbNet_create $block scan_si_tie]
[$tie findITerm $tie_pin] connect $scan_data_tie

# PLAIN FLOPS
set plain_flops {}
set kept_flops {}
set foreign_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
    continue
  }
  if { [string match *sync_q* [$inst getName]] } {
    lappend kept_flops $inst
  } elseif { [regexp {^DFFHQNx[0-9]+_} $master_name] } {
    lappend plain_flops $inst
  } else {
    lappend foreign_flops "[$inst getName] ($master_name)"
  }
}
if { [llength $foreign_flops] > 0 } {
  puts "scan_insert: registers with no scan twin:"
  foreach entry [lrange $foreign_flops 0 19] {
    puts "  $entry"
  }
  error "scan_insert: [llength $foreign_flops] registers are neither DFFHQN nor synchronizers"
}

# SWAP
# swapMaster refuses masters with different pin lists (ODB-0045, only a
# warning), so each flop is rebuilt as a new instance and takes the old name.
set scan_masters [dict create]
set swap_counts [dict create]
set top_module [$block getTopModule]
foreach inst $plain_flops {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if { ![dict exists $scan_masters $old_name] } {
    regsub {^DFFHQNx([0-9]+)_} $old_name {SDFHx\1_} new_name
    set new_master [$db findMaster $new_name]
    if { $new_master eq "NULL" } {
      error "scan_insert: no $new_name for $old_name"
    }
    foreach {master pins} [list $old_master {CLK D QN} $new_master {CLK D SE SI QN}] {
      foreach pin $pins {
        if { [$master findMTerm $pin] eq "NULL" } {
          error "scan_insert: [$master getName] has no pin $pin"
        }
      }
      if { [$master findMTerm Q] ne "NULL" } {
        error "scan_insert: [$master getName] has a Q output, so the swap would change polarity"
      }
    }
    dict set scan_masters $old_name $new_master
  }
  set new_master [dict get $scan_masters $old_name]

  set name [$inst getName]
  set module [$inst getModule]
  if { $module ne "NULL" && $module ne $top_module } {
    error "scan_insert: $name sits in module [$module getName], and only flat netlists are handled"
  }
  set scan_flop [odb::dbInst_create $block $new_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_data_tie
  if { [$inst isPlaced] } {
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
  }
  set region [$inst getRegion]
  if { $region ne "NULL" } {
    $region addInst $scan_flop
  }
  set group [$inst getGroup]
  if { $group ne "NULL" } {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict incr swap_counts "$old_name -> [$new_master getName]"
}

# REPORT
dict for {pair count} $swap_counts {
  puts [format "scan_insert: %6d  %s" $count $pair]
}
puts "scan_insert: [llength $plain_flops] flops swapped to scan flops"
puts "scan_insert: [llength $kept_flops] synchronizer flops kept out of scan"
if { [llength $plain_flops] == 0 } {
  error "scan_insert: no DFFHQN flops found"
}
