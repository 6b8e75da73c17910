# Top floorplan: cluster row, rows and blockages, taps and edge pins

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/synth.v
load_constraints

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Cluster size from its abstract
set clusters [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pea_cluster"} {
    continue
  }
  $inst getName
}]]
if {[llength $clusters] != 8} {
  error "floorplan: [llength $clusters] clusters in the netlist, 8 expected"
}
set cluster_master [[ord::get_db] findMaster pea_cluster]
set cluster_width [expr {[$cluster_master getWidth] / $dbu}]
set cluster_height [expr {[$cluster_master getHeight] / $dbu}]

# Die: eight clusters at a fixed pitch with a margin at each end, and a
# spine below them that brings the outline to about 6:1
set first_x [snap_up $end_margin $cluster_grid_x]
set cluster_pitch [snap [expr {$cluster_width + $channel_width}] $cluster_grid_x]
set die_width [snap_up [expr {$first_x + 7 * $cluster_pitch + $cluster_width + $end_margin}] 0.054]
set spine_height [snap [expr {$die_width / $aspect_ratio - $cluster_height}] $cluster_grid_y]
if {$spine_height < $spine_min_height} {
  set spine_height [snap_up $spine_min_height $cluster_grid_y]
}
set die_height [expr {$cluster_height + $spine_height}]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), cluster %.3f x %.3f um at a pitch of %.3f um, spine %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $cluster_width $cluster_height $cluster_pitch $spine_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Clusters in R0, flush with the north edge, cluster i above tap i
set cluster_y $spine_height
foreach name $clusters {
  regexp {([0-9]+)$} $name -> index
  set x [expr {$first_x + $index * $cluster_pitch}]
  place_macro -macro_name $name -location [list $x $cluster_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

# The rows beside and between the clusters keep the core over the whole
# die. Soft blockages keep global placement in the spine, and leave the
# channels to the link wires and to repair.
set cluster_boxes [lmap name $clusters {
  set box [[$block findInst $name] getBBox]
  list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
}]
set gap_left 0.0
foreach span [concat $cluster_boxes [list [list $die_width $die_width]]] {
  lassign $span left right
  if {$left - $gap_left > 0.0} {
    create_blockage -region [list $gap_left $cluster_y $left $die_height] -soft
  }
  set gap_left $right
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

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

proc on_pin_track {value} {
  return [expr {$::pin_track_offset + round(($value - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}]
}

proc edge_x {edge} {
  return [expr {$edge eq "west" ? 0.12 : $::die_width - 0.12}]
}

proc place_edge_pin {name edge y} {
  place_pin -pin_name $name -layer $::pin_layer -location [list [edge_x $edge] [on_pin_track $y]] \
    -pin_size {0.240 0.024}
}

# Spreads a group evenly over a stretch of an edge, south to north
proc place_group {names edge low high} {
  set count [llength $names]
  set pitch [expr {floor(($high - $low) / $count / $::pin_track_pitch) * $::pin_track_pitch}]
  if {$pitch < $::pin_min_pitch} {
    error "floorplan: $count pins do not fit between [format {%.2f and %.2f} $low $high] on the $edge edge"
  }
  set y [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2.0}]
  foreach name $names {
    place_edge_pin $name $edge $y
    set y [expr {$y + $pitch}]
  }
}

# A chain pin faces the cluster pin that it joins, across the end margin
proc place_facing {names edge cluster} {
  set inst [[ord::get_db_block] findInst $cluster]
  set origin_y [lindex [$inst getOrigin] 1]
  foreach name $names {
    set mterm [[$inst getMaster] findMTerm $name]
    if {$mterm eq "NULL"} {
      error "floorplan: $cluster has no pin $name"
    }
    set box [$mterm getBBox]
    set y [expr {($origin_y + ([$box yMin] + [$box yMax]) / 2.0) / $::dbu}]
    place_edge_pin $name $edge $y
  }
}

# West edge. Chains 0 to 19 enter cluster 0 straight across the margin.
# In the spine, from south to north: scan controls and the top's own
# chains, AXI4-Lite, resets and clocks at the middle, ingress stream.
set first_cluster [lindex $clusters 0]
set last_cluster [lindex $clusters end]
place_facing [bits scan_in 0 19] west $first_cluster

set spine_low $pin_margin
set spine_high [expr {$spine_height - $pin_margin}]
set west_groups [list \
  [concat [port_list {scan_mode scan_en}] [bits scan_in 20 31]] \
  [port_list {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* cfg_irq}] \
  [port_list {cfg_rst_n core_rst_n core_clk cfg_clk}] \
  [port_list {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tdata*}]]
set west_count [tcl::mathop::+ {*}[lmap group $west_groups {llength $group}]]
set low $spine_low
foreach group $west_groups {
  set high [expr {$low + ($spine_high - $spine_low) * [llength $group] / double($west_count)}]
  place_group $group west $low $high
  set low $high
}

# East edge. Chains 0 to 19 leave cluster 7 straight across the margin.
# In the spine: the top's own chains, then the egress stream.
place_facing [bits scan_out 0 19] east $last_cluster
set east_groups [list \
  [bits scan_out 20 31] \
  [port_list {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata*}]]
set east_count [tcl::mathop::+ {*}[lmap group $east_groups {llength $group}]]
set low $spine_low
foreach group $east_groups {
  set high [expr {$low + ($spine_high - $spine_low) * [llength $group] / double($east_count)}]
  place_group $group east $low $high
  set low $high
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] > 0} {
    continue
  }
  $bterm getName
}]
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

report_design_area
save_stage floorplan
