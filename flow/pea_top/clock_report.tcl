# Insertion, skew and the cfg_clk offset of a saved stage at both corners

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/pea_top/clocks.tcl
load_design $::env(BUILD_DIR)/$::env(STAGE).odb
load_clocked_constraints

if {$::env(STAGE) in {route final}} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$::env(STAGE) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set groups [register_groups]
report_tree $report_dir/clock_tree.txt $groups [exchange_registers $groups]

# Slack of the same parasitics, worst over both corners
set file [open $report_dir/clock_tree.txt a]
foreach {label command} {"setup WNS" {report_worst_slack -max} "setup TNS" {report_tns} "hold WNS" {report_worst_slack -min} "hold TNS" {report_tns -min}} {
  with_output_to_variable text $command
  puts $file "$label: [string trim $text]"
  puts "$label: [string trim $text]"
}
close $file
