# Detailed route, the antenna check, and repair on the extracted routes

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/global_route.odb
load_clocked_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Every net is extracted exactly, as sign-off extracts them, rather than the
# repair's quick reading of the nets away from the worst paths
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules -exact]

detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# A route that stops with a few violations at the stack gaps can close on a
# second call, which goes on from the wires of the first
if {[detailed_route_num_drvs] > 0} {
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
}

# The kit's LEF has no antenna rules, so the check counts none; a rule
# that a later kit brings is repaired with metal bridges
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  set antennas [check_antennas -report_file $report_dir/antenna.rpt]
}
puts "route: $antennas antenna violations"

# Tree nets that went round a memory, before the repair can build on their
# late arrival
source $::env(FLOW_DIR)/common/clock_detours.tcl
repair_clock_detours $extraction

# Timing on the extracted routes, before and after repair. Each round of
# repair routes the changed nets and extracts again.
extract_parasitics {*}$extraction -for_timing
report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded > $report_dir/timing_routed.txt
report_worst_slack -max >> $report_dir/timing_routed.txt
report_worst_slack -min >> $report_dir/timing_routed.txt

# The case analysis on the test inputs is lifted for this repair too, so
# that the scan enable tree meets the slew limit on its routed wires. No
# constrained path starts at these inputs, and their nets only add coupling.
unset_case_analysis [get_ports $test_inputs]
repair_routed_timing -hold_margin $hold_margin -extract_args $extraction

# A repair buffer can be left driving a long wire across a memory column
# (57 um and 422 ps of slew on the 93.582 x 100.44 um cluster), which the
# first repair reports and leaves. One more round takes such nets.
with_output_to_variable slews {report_check_types -max_slew -violators}
if {[regexp {VIOLATED} $slews]} {
  puts "route: slew violations left after repair, repairing again"
  repair_routed_timing -hold_margin $hold_margin -extract_args $extraction
}
load_clocked_constraints

extract_parasitics {*}$extraction -for_timing
report_stage
save_stage route
