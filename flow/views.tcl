# Each session loads one corner. With two corners loaded, the fast corner's views would take
# the slow corner's clock latency.
set view $::env(VIEW)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set_thread_count $::env(HANDOFF_THREADS)

foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

switch $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_pg.v
  }

  constraints {
    set mode $::env(VIEWS_MODE)
    set ::clock_tree_built 1
    read_sdc constraints/${design}_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${design}_$mode.sdc
  }

  parasitics {
    # The kit's OpenRCX rules are nominal. Slow and fast scale the capacitance by the spread of
    # the kit's maximum and minimum rule sets (VIEWS_RC_SCALE), as the sign-off timing does.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    set scale $::env(VIEWS_RC_SCALE)
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $views/${design}_$corner.spef
  }

  liberty {
    # The model is written from the func constraints without set_driving_cell, which would add
    # the board's driver to every arc from an input.
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_MODEL_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }

  delays {
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc constraints/${design}_func.sdc
    set_propagated_clock [all_clocks]
    write_sdf -no_timestamp $views/${design}_$corner.sdf
  }

  default {
    error "views: no view $view"
  }
}
