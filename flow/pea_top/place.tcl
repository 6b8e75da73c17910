# Top placement: timing-driven global placement, repair, detailed placement

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/scan.odb
load_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Global placement
global_placement -timing_driven -virtual_cts -density $place_density

# Repair: slew, load and fanout first (scan_en gets its buffer tree here), then setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Detailed placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place

# Where each unit's registers ended up, against the cluster above it
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $report_dir/units.txt w]
puts $file [format "%-22s %6s %9s %9s %9s %9s" unit flops x_min x_max y_min y_max]
set units [list u_axil_slave u_command_sequencer u_slot_counter u_ingress_fifo \
  {*}[lmap index {0 1 2 3 4 5 6 7} {string cat u_tap $index}] u_egress_collector u_egress_fifo]
foreach unit $units {
  set boxes [lmap inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} {
      continue
    }
    $inst getBBox
  }]
  if {[llength $boxes] == 0} {
    continue
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  puts $file [format "%-22s %6d %9.2f %9.2f %9.2f %9.2f" $unit [llength $boxes] \
    [expr {$x_min / $dbu}] [expr {$x_max / $dbu}] [expr {$y_min / $dbu}] [expr {$y_max / $dbu}]]
}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pea_cluster"} {
    continue
  }
  set inst
}]] {
  set box [$inst getBBox]
  puts $file [format "%-22s %6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] - \
    [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $file

save_stage place

# Congestion from a global route of the placed cells, for the record only
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
