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

# What the router leaves after its passes is a few nets locked against each
# other where wires leave the stack gaps, and its repair passes only shift
# them around. The nets of each marker lose their wires and are routed
# again, which settles most of them, for at most route_repair_rounds rounds.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set nets {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  close $handle
  return $nets
}

for {set round 1} {$round <= $route_repair_rounds && [detailed_route_num_drvs] > 0} {incr round} {
  set nets [marker_nets $report_dir/drc.rpt]
  if {[llength $nets] == 0} {
    error "route: [detailed_route_num_drvs] violations, but $report_dir/drc.rpt names no net"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: round $round takes up the wires of [llength $nets] nets"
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
load_clocked_constraints

extract_parasitics {*}$extraction -for_timing
report_stage
save_stage route
