# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9

# M1 and M2 rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# M5 and M6 straps over the core and the macros
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 and M9 block grid
# M8 straps sit in the 4.7 um gaps between M6 pairs, so that the stacked vias from M5 pass no M6 strap.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

# V5 to V7 cuts at the default pitch break the V6 spacing rule, and V8 cuts the M8 to M9 spacing.
# A full-width stack under a 1.6 um M8 strap leaves M6 pads 1.5 um tall, over M6's 0.64 um limit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The macros' supply pins are M4 stripes across their full width; the M5 straps cross them.
define_pdn_grid -name macros -macro -cells {fakeram7_256x32} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

# REGISTER FILES
# The core's M5 straps cross each 8.4 um register file once per net, so at 2.2 mW a file drew its current
# through one 0.12 um strap and was the block's worst drop. Each file gets M5 straps of its own at a fifth
# of the core pitch, in step with the core's straps, tied to its M4 pins, the M6 straps and the M8 straps.
# The grid has no halo: a halo takes the core's M5 straps beside the file away, with the rails they feed.
foreach {name inst} {regfile_hi u_ray_queue.u_regfile_hi.u_mem regfile_lo u_ray_queue.u_regfile_lo.u_mem} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  set core_x [[[ord::get_db_block] getCoreArea] xMin]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {round(1.08 * $dbu)}]
  set first [expr {$core_x + round(0.3 * $dbu)}]
  set offset [expr {(($first - [$box xMin]) % $pitch + $pitch) % $pitch}]
  # The instance list is read as a pattern, so the name is anchored and its dots escaped; unanchored it also
  # took the tie cells named after the file (u_mem_40 and on).
  set pattern "^[string map {. \\.} $inst]\$"
  define_pdn_grid -name $name -macro -instances $pattern -halo {0 0 0 0} -voltage_domains CORE
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset [expr {double($offset) / $dbu}]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
}
