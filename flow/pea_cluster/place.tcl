# Cluster placement: timing-driven global placement, repair, detailed placement

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/scan.odb
load_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Input buffers: sign-off wants a buffer at each input that switches. The
# test inputs are held by case analysis, so buffer_ports passes them over.
buffer_ports -inputs

# Repair: slew, load and fanout first, then setup. The scan enable tree is
# built after stitching, since the case analysis hides its net here.
estimate_parasitics -placement
repair_design
repair_timing -setup

# The pin rooms have steered global placement away from the memory pins.
# The legalizer takes a partial blockage for a hard one, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Each PE's first write-enable register goes beside the B0 room that the
# floorplan left in front of its context memory
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set rooms [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst [$block getInsts] {
  if {![regexp {pe\\?\[([0-9]+)\\?\]\.u_pe\.dm_we_s2} [$inst getName] -> pe]} {
    continue
  }
  set memory [$block findInst "pe\[$pe\].u_pe.u_context_memory.u_ram"]
  set memory_box [$memory getBBox]
  set nearest ""
  foreach room $rooms {
    set distance [expr {abs(([$room xMin] + [$room xMax]) / 2 - ([$memory_box xMin] + [$memory_box xMax]) / 2) +
                        abs(([$room yMin] + [$room yMax]) / 2 - ([$memory_box yMin] + [$memory_box yMax]) / 2)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $room
      set nearest_distance $distance
    }
  }
  $inst setLocation [expr {[$nearest xMin] - [[$inst getMaster] getWidth] - $dbu / 2}] [$nearest yMin]
  puts "place: [$inst getName] beside the B0 room at [format {%.2f %.2f} [expr {[$nearest xMin] / double($dbu)}] [expr {[$nearest yMin] / double($dbu)}]]"
}

# Detailed placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage place

# Congestion from a global route of the placed cells, for the record only
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
