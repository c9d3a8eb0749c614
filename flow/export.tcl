source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB)] 2_floorplan.sdc

write_def $::env(DEF)
# Taps have no logic, and the equivalence check reads no physical-only cells.
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(NETLIST)
