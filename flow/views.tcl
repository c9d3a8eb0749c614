source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)

switch $::env(VIEW) {
  .lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  }
  .v {
    write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(VIEW_OUT)
  }
  .spef {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_OUT)
  }
  .lib {
    # One corner is loaded in this session, so the view carries that corner's clock-to-output alone.
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    write_timing_model -corner $::env(VIEW_CORNER) -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
      $::env(VIEW_OUT)
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
