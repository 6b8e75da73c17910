# Netlist and parasitics of the routed top for flat timing. The kit has one
# set of extraction rules, so one SPEF file serves both corners.

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/final.odb

write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/$block.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$block.spef
