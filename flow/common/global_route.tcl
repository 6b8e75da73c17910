# Global route on M2 to M5, judged for congestion and timing before detailed routing

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/cts.odb
load_clocked_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# A route that ends with overflow stops the stage
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Timing on the routes, before any repair
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/timing_routed.txt
report_worst_slack -max >> $report_dir/timing_routed.txt
report_tns >> $report_dir/timing_routed.txt
report_worst_slack -min >> $report_dir/timing_routed.txt

# Repair on the routes: wires that detour around the memory columns are
# far longer than placement foresaw
global_route -start_incremental
repair_design_with_test_inputs -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage
save_stage global_route
