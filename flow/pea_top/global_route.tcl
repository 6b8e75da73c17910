# Top global route on M2 to M7: congestion, delay lines trimmed on the routes, timing and repair

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/pea_top/clocks.tcl
load_design $::env(BUILD_DIR)/cts.odb
load_clocked_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The route must close without overflow: a route that ends congested stops here
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Timing on the routes, before any change
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/timing_routed.txt
report_worst_slack -max >> $report_dir/timing_routed.txt
report_tns >> $report_dir/timing_routed.txt
report_worst_slack -min >> $report_dir/timing_routed.txt

set groups [register_groups]
set exchange [exchange_registers $groups]
report_tree $report_dir/clock_routed.txt $groups $exchange

# The routes move the trunk and the trees by tens of picoseconds against
# the placement's estimate, so the delay lines are trimmed again on them
global_route -start_incremental
trim_lines global_route $groups $exchange {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Repair on the routes
repair_design_with_test_inputs -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_tree $report_dir/clock.txt $groups $exchange
report_stage
save_stage global_route
