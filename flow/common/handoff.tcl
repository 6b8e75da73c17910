# Hand-off views that the flow does not write on its way

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/final.odb
set stem $build_dir/$block

switch $::env(VIEW) {
  supply {
    write_verilog -include_pwr_gnd $stem.pg.v
  }
  spef {
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef ${stem}_$corners.spef
  }
  sdc {
    # Port budgets count from the routed clock arrival, as in the views
    set ::clock_tree_built 1
    read_sdc constraints/$block.$::env(MODE).sdc
    write_sdc $stem.$::env(MODE).sdc
  }
  default {
    error "handoff: no view $::env(VIEW)"
  }
}
