# Fill, the checks of the routed block, and its timing on extracted parasitics

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/route.odb
load_clocked_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Fill every gap in the rows. Decap cells are left out, since added after
# routing they can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Router's rule check and an open-wire trace. The check writes a marker
# for each violation and an empty file for none.
detailed_route -check_only -output_drc $report_dir/drc.rpt
set handle [open $report_dir/drc.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -nocase -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "final: $report_dir/drc.rpt holds markers that this script cannot count"
}
set faults [check_wiring]
puts "final: $markers routing violations, $faults wiring faults"
set file [open $report_dir/checks.txt w]
puts $file "routing violations $markers"
puts $file "wiring faults $faults"
close $file

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage
report_clocks $report_dir/clock.txt

# Limits as sign-off reads them, on the test inputs' nets too
unset_case_analysis [get_ports $test_inputs]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits_test_inputs.txt

save_stage final
