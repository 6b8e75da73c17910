# Top placement: timing-driven global placement, repair, detailed placement

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/scan.odb
load_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Placement guides. Each region holds the cells of its units, which
# synthesis keeps under their instance names. Other cells stay outside, so
# the regions leave the rest of the spine free for repair buffers. The scan
# stage made the registers anew, so the guides are laid here rather than in
# the floorplan.
set guides {}

proc guide {name box units} {
  foreach other $::guides {
    lassign [lindex $other 1] x_min y_min x_max y_max
    lassign $box left bottom right top
    if {$left < $x_max && $right > $x_min && $bottom < $y_max && $top > $y_min} {
      error "place: guide $name overlaps [lindex $other 0]"
    }
  }
  lappend ::guides [list $name $box]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in $units} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "place: no cell of $units for guide $name"
  }
  puts [format "place: guide %s holds %d cells in %.2f %.2f %.2f %.2f" $name $count {*}$box]
}

set clusters [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pea_cluster"} {
    continue
  }
  $inst getName
}]] {$block findInst $name}]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set spine_height [lindex [box_of [lindex $clusters 0]] 1]
set tap_bottom [expr {$spine_height - $tap_band_height}]

# Taps in a band under their cluster's south edge, where its pins are
foreach cluster $clusters {
  regexp {([0-9]+)$} [$cluster getName] -> index
  lassign [box_of $cluster] x_min y_min x_max y_max
  guide tap$index [list $x_min $tap_bottom $x_max $spine_height] [list u_tap$index]
}

# The reset synchronizers beside their pins. The assertion reaches the
# ready and valid outputs with no clock, and the placer does not weigh
# that path.
set reset_y [expr {([pin_y core_rst_n] + [pin_y cfg_rst_n]) / 2.0}]
set west_top [expr {min($reset_y + $reset_guide_size / 2.0, $tap_bottom)}]
guide west_resets [list 0.0 [expr {$west_top - $reset_guide_size}] $reset_guide_size $west_top] \
  [list u_core_reset_sync u_cfg_reset_sync u_cfg_core_reset_sync]

set valid_y [pin_y m_axis_tvalid]
set east_bottom [expr {max($valid_y - $reset_guide_size / 2.0, 0.0)}]
set east_left [expr {$die_width - $reset_guide_size}]
guide east_reset [list $east_left $east_bottom $die_width [expr {$east_bottom + $reset_guide_size}]] \
  [list u_east_reset_sync]

# Global placement
global_placement -timing_driven -virtual_cts -density $place_density

# Input buffers: sign-off wants a buffer at each input that switches. The
# test inputs are held by case analysis, so buffer_ports passes them over,
# and the scan inputs get theirs once the chains are threaded. This comes
# ahead of the reset repeaters, which buffer_ports would pass over.
# Outputs get one too: the AXI4-Lite readies and the stream valid and
# ready leave the die from gates that join a register with its port reset.
buffer_ports -inputs
buffer_ports -outputs

# The east synchronizer's reset crosses the whole spine within its bound,
# on repeaters of its own. Its loads are found through the buffers and
# inverter pairs that placement may have put on the net.
proc reset_loads {net unit {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells */[[$inst getMaster] getName]]
    if {[string match "$unit.*" [$inst getName]]} {
      if {$inverted} {
        error "place: [$inst getName] takes the reset inverted"
      }
      lappend found $iterm
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[reset_loads [$output getNet] $unit [expr {$inverted ^ [get_property $cell is_inverter]}]]
        }
      }
    }
  }
  return $found
}

lassign $long_wire_resets reset_port reset_unit
set reset_pins [reset_loads [[$block findBTerm $reset_port] getNet] $reset_unit]
if {[llength $reset_pins] == 0} {
  error "place: $reset_port reaches no pin of $reset_unit"
}
set load_x [expr {[tcl::mathop::+ {*}[lmap iterm $reset_pins {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]] / [llength $reset_pins]}]
set load_y [expr {[tcl::mathop::+ {*}[lmap iterm $reset_pins {expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}}]] / [llength $reset_pins]}]
set pin_y [expr {round([pin_y $reset_port] * $dbu)}]
set count [expr {int(ceil(($load_x / $dbu) / $long_wire_spacing))}]
set net [[$block findBTerm $reset_port] getNet]
set repeater_master [[ord::get_db] findMaster $long_wire_buffer]
foreach iterm $reset_pins {
  $iterm disconnect
}
for {set step 0} {$step < $count} {incr step} {
  set share [expr {$step / double($count)}]
  set repeater [odb::dbInst_create $block $repeater_master "reset_repeater_$step"]
  $repeater setLocation [expr {round($load_x * $share)}] [expr {round($pin_y + ($load_y - $pin_y) * $share)}]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $net
  set net [odb::dbNet_create $block "reset_repeater_${step}_out"]
  [$repeater findITerm Y] connect $net
  $repeater setDoNotTouch 1
  set_net_routing -layers $long_wire_layers [get_nets [$net getName]]
}
foreach iterm $reset_pins {
  $iterm connect $net
}
global_connect
puts "place: $reset_port reaches [llength $reset_pins] pins of $reset_unit through $count repeaters on $long_wire_layers"

# Repair: slew, load and fanout first (scan_en gets its buffer tree here), then setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Detailed placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage

# Where each unit's cells ended up, against the clusters
set file [open $report_dir/units.txt w]
puts $file [format "%-22s %6s %9s %9s %9s %9s" unit cells x_min y_min x_max y_max]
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
    [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max]]
}
foreach cluster $clusters {
  puts $file [format "%-22s %6s %9.2f %9.2f %9.2f %9.2f" [$cluster getName] - {*}[box_of $cluster]]
}
close $file

save_stage place

# Congestion from a global route of the placed cells, for the record only
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt
