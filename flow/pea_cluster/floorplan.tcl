# Cluster floorplan: memory columns, port pins, rows, taps and keep-outs

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/synth.v
load_constraints

# Die, on whole sites and rows
set die_width [expr {floor($die_width / 0.054 + 1e-6) * 0.054}]
set die_height [expr {floor($die_height / 0.27 + 1e-6) * 0.27}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Memory sizes from their LEF views
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
lassign [size_of fakeregfile_128x64] data_width data_height
lassign [size_of fakeram_256x64] context_width context_height
lassign [size_of fakeram7_256x32] table_width table_height

# Columns from west to east. The two PE bays take what the memory columns
# and the centre column leave.
set bay_width [expr {($die_width - 2 * $data_width - 2 * $context_width - $centre_width) / 2.0}]

set west_data_x 0.0
set west_context_x [expr {$data_width + $bay_width}]
set centre_x [expr {$west_context_x + $context_width}]
set east_context_x [expr {$centre_x + $centre_width}]
set east_data_x [expr {$east_context_x + $context_width + $bay_width}]
puts "floorplan: PE bays [format %.2f $bay_width] um, centre column $centre_width um"

# Memories stand in columns from the north edge. Their pins are on M4 at
# multiples of 48 nm, so a memory sits on that grid to meet the tracks.
proc on_track {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

proc pe_number {inst} {
  if {![regexp {pe\\?\[([0-9]+)} [$inst getName] -> number]} {
    error "floorplan: no PE number in [$inst getName]"
  }
  return $number
}

proc memories {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# PE k sits in the west bay for k < 2, north for even k. Its context memory
# faces it from the centre side and its data memory from the die edge.
proc place_memory {inst x height orientation} {
  set pe [pe_number $inst]
  set top [expr {$::die_height - ($pe % 2) * ($height + $::stack_gap)}]
  set y [on_track [expr {$top - $height}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

foreach inst [memories fakeram_256x64] {
  if {[pe_number $inst] < 2} {
    place_memory $inst $west_context_x $context_height R0
  } else {
    place_memory $inst $east_context_x $context_height MY
  }
}

foreach inst [memories fakeregfile_128x64] {
  if {[pe_number $inst] < 2} {
    place_memory $inst $west_data_x $data_height MY
  } else {
    place_memory $inst $east_data_x $data_height R0
  }
}

# The slot table heads the centre column, backed against the east context
# column, with its pins facing the free part of the column.
foreach inst [memories fakeram7_256x32] {
  set x [expr {$east_context_x - $table_width}]
  set y [on_track [expr {$die_height - $table_height}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs: no rows within the halo, and a half-density strip in front of
# the pins for the hold buffers
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      return [expr {[$pin xMin] < $centre ? "west" : "east"}]
    }
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  set y_min [expr {[$box yMin] / double($dbu)}]
  set y_max [expr {[$box yMax] / double($dbu)}]
  if {[pin_side $inst] eq "west"} {
    set room [list [expr {$x_min - $macro_halo - $pin_room_width}] $y_min [expr {$x_min - $macro_halo}] $y_max]
  } else {
    set room [list [expr {$x_max + $macro_halo}] $y_min [expr {$x_max + $macro_halo + $pin_room_width}] $y_max]
  }
  create_blockage -region $room -max_density $pin_room_density
}

# Pins
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [ports $pattern]
    if {[llength $found] == 0} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

proc bits {name first last} {
  set names {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

# One pin at each step along an edge, snapped to the layer's tracks
proc on_pin_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc place_side_pins {names edge first pitch} {
  set x [expr {$edge == 0 ? 0.12 : $edge - 0.12}]
  set y $first
  foreach name $names {
    place_pin -pin_name $name -layer $::side_pin_layer -location [list $x [on_pin_track $y]] \
      -pin_size {0.240 0.024}
    set y [expr {$y + $pitch}]
  }
}

proc place_south_pins {names first pitch} {
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer $::south_pin_layer -location [list [on_pin_track $x] 0.12] \
      -pin_size {0.024 0.240}
    set x [expr {$x + $pitch}]
  }
}

# West and east pins pair up at the same height, so that the neighbour
# links, the offload chain and the scan chains cross the channel between
# two clusters straight.
set west_pins [port_list {scan_in* ol_out_data* ol_out_valid lw_out_data* lw_out_valid lw_in_data* lw_in_valid}]
set east_pins [port_list {scan_out* ol_in_data* ol_in_valid le_in_data* le_in_valid le_out_data* le_out_valid}]
if {[llength $west_pins] != [llength $east_pins]} {
  error "floorplan: [llength $west_pins] west pins against [llength $east_pins] east pins"
}
place_side_pins $west_pins 0 $side_pin_base $side_pin_pitch
place_side_pins $east_pins $die_width $side_pin_base $side_pin_pitch

# South edge: the clock in the middle, the slot item and ingress lanes west
# of it, egress east of it, and the load bus split over both halves
set south_west_pins [concat [port_list {ld_valid ld_space* ld_pe* ld_addr*}] [bits ld_data 0 31] \
  [port_list {ig_lane0* ig_lane1* sl_slot* sl_valid sl_hold rst_n}]]
set south_east_pins [concat [port_list {eg_lane0* eg_lane1* eg_valid* st_active}] [bits ld_data 32 63] \
  [port_list {scan_mode scan_en}]]

set middle [expr {$die_width / 2.0}]
set room [expr {min(($middle - $south_pin_margin) / ([llength $south_west_pins] + 1),
                    ($die_width - $middle - $south_pin_margin) / ([llength $south_east_pins] + 1))}]
set pitch [expr {min($south_pin_pitch, floor($room / 0.048) * 0.048)}]
place_south_pins [list core_clk] $middle $pitch
place_south_pins [lreverse $south_west_pins] [expr {$middle - $pitch}] [expr {-$pitch}]
place_south_pins $south_east_pins [expr {$middle + $pitch}] $pitch
puts "floorplan: south pins [format %.3f $pitch] um apart"

set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $south_west_pins] + [llength $south_east_pins] + 1}]
set all_ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $all_ports} {
  error "floorplan: $placed of $all_ports ports have a pin"
}

# Rows around the memories, and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Room for the B0 change: the predicate gate reads the context word where
# it leaves the memory, so each PE's room stands in its bay in front of
# the context memory's pin strip, level with the write-enable bit. It is
# kept free of cells until the ECO places its gates there, and must keep
# clear of memories, their halos, the pin strips and the fixed taps.

proc overlaps {box x_min y_min x_max y_max} {
  lassign $box box_x_min box_y_min box_x_max box_y_max
  return [expr {$box_x_min < $x_max && $box_x_max > $x_min && $box_y_min < $y_max && $box_y_max > $y_min}]
}

# Boxes that the room must not cover, in microns
set core [[ord::get_db_block] getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set taken [lmap blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    continue
  }
  set margin [expr {[[$inst getMaster] isBlock] ? $macro_halo : 0.0}]
  set box [$inst getBBox]
  lappend taken [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
}

proc room_is_free {x y boxes} {
  lassign $::core_box core_x_min core_y_min core_x_max core_y_max
  set x_max [expr {$x + $::b0_room_width}]
  set y_max [expr {$y + $::b0_room_height}]
  if {$x < $core_x_min || $y < $core_y_min || $x_max > $core_x_max || $y_max > $core_y_max} {
    return 0
  }
  foreach box $boxes {
    if {[overlaps $box $x $y $x_max $y_max]} {
      return 0
    }
  }
  return 1
}

# The nearest free room on the site and row grid around the anchor
set rooms {}
foreach memory [memories fakeram_256x64] {
  set pin [[$memory findITerm {rd_out[46]}] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set anchor_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set reach [expr {$macro_halo + $pin_room_width + $b0_room_width / 2.0}]
  if {[pin_side $memory] eq "west"} {
    set anchor_x [expr {$pin_x - $reach}]
  } else {
    set anchor_x [expr {$pin_x + $reach}]
  }
  set candidates {}
  for {set step_x -20} {$step_x <= 20} {incr step_x} {
    for {set step_y -40} {$step_y <= 40} {incr step_y} {
      set x [expr {round(($anchor_x - $b0_room_width / 2.0) / 0.054 + $step_x * 4) * 0.054}]
      set y [expr {round(($anchor_y - $b0_room_height / 2.0) / 0.27 + $step_y) * 0.27}]
      set distance [expr {hypot($x + $b0_room_width / 2.0 - $anchor_x, $y + $b0_room_height / 2.0 - $anchor_y)}]
      lappend candidates [list $distance $x $y]
    }
  }
  set found 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    if {[room_is_free $x $y [concat $taken $rooms]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "floorplan: no B0 room in front of [$memory getName]"
  }
  set room [list $x $y [expr {$x + $b0_room_width}] [expr {$y + $b0_room_height}]]
  lappend rooms $room
  create_blockage -region $room
  puts "floorplan: B0 room for PE [pe_number $memory] at [format {%.2f %.2f} $x $y]"
}

report_design_area
save_stage floorplan
