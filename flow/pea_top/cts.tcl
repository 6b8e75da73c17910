# Top clock tree: core_clk trunk to the clusters and tap leaves, cfg_clk on a copy of its path, then repair

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/stitch.odb
load_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/pea_top/clocks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

foreach corner $corners {
  puts [format "cts: cluster insertion at the %s corner, at a slew of 0 and 20 ps: %.1f %.1f" $corner \
    [view_latency $corner 0] [view_latency $corner 20]]
}

# Sinks of both clocks, taken off their ports. Every load must be a
# register or a cluster clock pin, so that the trunk reaches all of them.
set cluster_pins {}
set registers [dict create core_clk {} cfg_clk {}]
foreach clock {core_clk cfg_clk} {
  set port_net($clock) [[$block findBTerm $clock] getNet]
  foreach iterm [$port_net($clock) getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$clock eq "core_clk" && [[$inst getMaster] getName] eq "pea_cluster" && $pin eq "core_clk"} {
      lappend cluster_pins [list [lindex [centre [$iterm getBBox]] 0] $iterm]
    } elseif {[[$inst getMaster] isSequential] && $pin eq "CLK"} {
      dict lappend registers $clock $iterm
    } else {
      error "cts: $clock reaches [$inst getName]/$pin, which is neither a register nor a cluster"
    }
  }
  foreach iterm [$port_net($clock) getITerms] {
    $iterm disconnect
  }
}
set cluster_pins [lmap entry [lsort -real -index 0 $cluster_pins] {lindex $entry 1}]
if {[llength $cluster_pins] != 8} {
  error "cts: [llength $cluster_pins] cluster clock pins, 8 expected"
}

# Buffers stand where the trunk needs them and are legalized once the tree
# is complete
set clock_cells {}

# Repeaters along a straight run, no more than trunk_segment apart; the
# last stands at the end and drives what follows
proc run {name from_x to_x input} {
  set count [expr {max(1, int(ceil(abs($to_x - $from_x) / $::trunk_segment - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($count)}]
    set net [add_buffer ${name}_$step $::trunk_buffer $x $::trunk_y $net]
    set_net_routing -layers $::trunk_layers [get_nets [$net getName]]
    lappend ::path $x
  }
  return $net
}

# Binary trunk: each node stands midway between its two halves, so that
# every cluster sees the same buffers and the same length of wire
proc branch {name from_x input leaves} {
  set before [llength $::path]
  set x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / double([llength $leaves])}]
  set net [run $name $from_x $x $input]
  if {[llength $leaves] == 1} {
    dict set ::leaf_drivers [lindex $leaves 0 0] $net
    dict set ::leaf_paths [lindex $leaves 0 0] $::path
  } else {
    set half [expr {[llength $leaves] / 2}]
    branch ${name}0 $x $net [lrange $leaves 0 $half-1]
    branch ${name}1 $x $net [lrange $leaves $half end]
  }
  set ::path [lrange $::path 0 $before-1]
}

# core_clk: a buffer at the west pin, a run along the spine to its middle,
# then the binary trunk to a leaf node under each cluster
set trunk_y [lindex [centre [[$block findBTerm core_clk] getBBox]] 1]
set leaves {}
foreach iterm $cluster_pins {
  lappend leaves [list [llength $leaves] [lindex [centre [$iterm getBBox]] 0]]
}
set pitch [expr {([lindex $leaves end 1] - [lindex $leaves 0 1]) / double([llength $leaves] - 1)}]
set leaf_drivers [dict create]
set leaf_paths [dict create]
set path [list $root_x]
set root [add_buffer clock_root $trunk_buffer $root_x $trunk_y $port_net(core_clk)]
set_net_routing -layers $trunk_layers [get_nets [$root getName]]
branch clock_trunk $root_x $root $leaves

# Delay lines: a chain of equal buffers from a leaf node to the tree that
# the tree builder makes
proc add_line {key input x y} {
  set net $input
  for {set step 0} {$step < $::delay_initial} {incr step} {
    set net [add_buffer [line_name $key] $::delay_buffer [expr {$x + $::delay_pitch * $step}] $y $net]
  }
  return $net
}

# Each leaf node drives its cluster's pin through a buffer just below it,
# and the top's registers near it through a delay line and a tree
set spine_top [lindex [centre [[lindex $cluster_pins 0] getBBox]] 1]
set leaf_nets [dict create]
foreach leaf $leaves iterm $cluster_pins {
  lassign $leaf index x
  set driver [dict get $leaf_drivers $index]
  set stub [add_buffer clock_stub_$index $stub_buffer $x [expr {$spine_top - $stub_depth}] $driver]
  $iterm connect $stub
  dict set leaf_nets $index [add_line $index $driver [expr {$x + $delay_pitch}] [expr {$trunk_y + $delay_offset}]]
}

# Top core_clk registers join the leaf of the cluster nearest to their
# unit's middle, so that a unit such as the egress FIFO, which spans three
# clusters, hangs on one tree and its paths keep their common clock path
set unit_x [dict create]
foreach iterm [dict get $registers core_clk] {
  set name [[$iterm getInst] getName]
  dict lappend unit_x [lindex [split $name .] 0] [lindex [centre [[$iterm getInst] getBBox]] 0]
}
set group_pins [dict create]
foreach iterm [dict get $registers core_clk] {
  set name [[$iterm getInst] getName]
  set x [mean [dict get $unit_x [lindex [split $name .] 0]]]
  set index [expr {max(0, min([llength $leaves] - 1, int(floor(($x - [lindex $leaves 0 1]) / $pitch + 0.5))))}]
  $iterm connect [dict get $leaf_nets $index]
  dict lappend group_pins $index $name/CLK
}

# cfg_clk: the same buffers at the same places as core_clk's path to
# cluster 0, a little lower, so that the two track at every corner, then a
# delay line and a tree of its own
set cfg_y [expr {$trunk_y - $cfg_trunk_offset}]
set net $port_net(cfg_clk)
set step 0
foreach x [dict get $leaf_paths 0] {
  set net [add_buffer cfg_clock_trunk_$step $trunk_buffer $x $cfg_y $net]
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
  incr step
}
dict set leaf_nets cfg [add_line cfg $net [expr {[lindex $leaves 0 1] + $delay_pitch}] [expr {$cfg_y - $delay_offset}]]
foreach iterm [dict get $registers cfg_clk] {
  $iterm connect [dict get $leaf_nets cfg]
  dict lappend group_pins cfg [[$iterm getInst] getName]/CLK
}
global_connect
puts "cts: [llength $clock_cells] trunk, stub and delay buffers"

# Trees on the leaf nets alone, so that the trunk stays as built
set leaf_names [lmap net [dict values $leaf_nets] {$net getName}]
set tree_cells [expr {[info exists cts_buffer_list] ? [list -buf_list $cts_buffer_list] : {}}]
clock_tree_synthesis -clk_nets $leaf_names \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -distance_between_buffers $cts_buffer_distance \
  {*}$tree_cells
report_cts -out_file $report_dir/cts.txt
estimate_parasitics -placement

set exchange [exchange_registers $group_pins]
puts "cts: [llength $exchange] core_clk registers exchange data with [llength [dict get $group_pins cfg]] cfg_clk registers"

trim_lines cts $group_pins $exchange {estimate_parasitics -placement}

# The trunk, stubs and lines stay as built through repair and routing
foreach inst [$block getInsts] {
  if {[regexp {^(clock_root|clock_trunk|clock_stub_|clock_delay_|cfg_clock_trunk_)} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
detailed_placement

# Constraints again, now that the tree stands: the port budgets count from
# the registers' mean arrival
load_clocked_constraints
estimate_parasitics -placement
report_tree $report_dir/clock_tree.txt $group_pins $exchange

# Setup repair at the slow corner. Hold waits for the global route, since
# the delay lines are trimmed again there and move each leaf by up to a
# buffer, and the routes are slower than the placement's estimate: of the
# hold buffers put in here, about half had no miss left to mend at the end.
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree $report_dir/clock.txt $group_pins $exchange
report_stage
save_stage cts
