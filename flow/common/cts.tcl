# Clock tree, then setup repair at the slow corner and hold repair at the fast one

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/stitch.odb
load_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Clock wires run on M4 and M5, so they are estimated as M5 (19 ohm/um)
# rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Memory clock pins come off before the tree is built. Left on, they made
# the whole tree 66 ps later and were still clocked after the flops. They
# join the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      lappend memory_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_clocks] memory clock pins taken off the tree"

# A level's settings may name the cells of the tree; else the tree builder
# takes its own pick
set tree_cells [expr {[info exists cts_buffer_list] ? [list -buf_list $cts_buffer_list] : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -distance_between_buffers $cts_buffer_distance {*}$tree_cells
report_cts -out_file $report_dir/cts.txt

# Each memory clock pin gets a buffer of its own beside it, driven from the
# net that feeds the nearest leaf of its branch, so that it is clocked with
# the flops at the leaves. A memory clock pin takes 25 fF, as much as a leaf
# of flops, which would slow the leaf that it joined.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        incr flops
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach input [$inst getITerms] {
    if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return ""
}

proc memory_between {x0 y0 x1 y1 own} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $own || ![[$inst getMaster] isBlock]} {
      continue
    }
    # The pin lies a little inside its memory's edge, which a memory
    # stacked beside it shares, so the edges are left out of the test
    set box [$inst getBBox]
    set edge [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
    if {[$box xMin] + $edge < max($x0, $x1) && [$box xMax] - $edge > min($x0, $x1) &&
        [$box yMin] + $edge < max($y0, $y1) && [$box yMax] - $edge > min($y0, $y1)} {
      return 1
    }
  }
  return 0
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]

# Centres of the ground straps on the top layer of the block's grid
set ground_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $memory_clock_strap_layer} {
      lappend ground_straps [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    }
  }
}
set ground_straps [lsort -integer -unique $ground_straps]
foreach entry $memory_clocks {
  lassign $entry iterm root
  if {![dict exists $leaves $root]} {
    dict set leaves $root [leaf_nets $root]
  }
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set nearest ""
  foreach leaf [dict get $leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [centre [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set feed [input_net $nearest]

  # Fed beside the leaf buffer, a memory came one buffer and its 25 fF pin
  # after the flops of that leaf (18 ps at SS), and hold repair paid for it
  # at every memory input. Its buffer now stands beside a tree buffer
  # memory_clock_levels_up levels above the leaves, the nearest one with no
  # other memory between it and the pin and within memory_clock_reach, and
  # shares that buffer's feed. Only a buffer input is added to the net
  # above, and the memory buffer drives the wire to the pin. Across a
  # memory column that wire cost the slot table 100 ps.
  set beside $nearest
  set reach [expr {round($memory_clock_reach * $dbu)}]
  set level_buffers [lmap leaf [dict get $leaves $root] {driver_of $leaf}]
  for {set level 0} {$level < $memory_clock_levels_up} {incr level} {
    set level_buffers [lsort -unique [lmap buffer $level_buffers {
      set driver [driver_of [input_net $buffer]]
      expr {$driver ne "" && [string match clkbuf_* [$driver getName]] ? $driver : [continue]}
    }]]
  }
  set best ""
  foreach buffer $level_buffers {
    lassign [centre [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach || [memory_between $x $y $pin_x $pin_y [$iterm getInst]]} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$memory_clock_levels_up > 0 && $best ne ""} {
    set beside $best
    set feed [input_net $best]
  }
  $iterm connect $feed
  lassign [centre [$beside getBBox]] x y

  # Fed from the leaf's own feed, the buffer stands in front of the pin,
  # past the memory's halo, on the first ground strap towards the logic.
  # There it is the largest load on rails that end at the halo, and 3.8 um
  # of M1 rail from the nearest strap it made the worst static drop (1.13%
  # on VSS).
  if {$beside eq $nearest} {
    set memory_box [[$iterm getInst] getBBox]
    set halo_reach [expr {round(($macro_halo + 0.5) * $dbu)}]
    set y $pin_y
    if {$pin_x < ([$memory_box xMin] + [$memory_box xMax]) / 2} {
      set x [expr {[$memory_box xMin] - $halo_reach}]
      set straps [lmap strap $ground_straps {expr {$strap <= $x ? $strap : [continue]}}]
      if {[llength $straps] > 0} {
        set x [lindex $straps end]
      }
    } else {
      set x [expr {[$memory_box xMax] + $halo_reach}]
      set straps [lmap strap $ground_straps {expr {$strap >= $x ? $strap : [continue]}}]
      if {[llength $straps] > 0} {
        set x [lindex $straps 0]
      }
    }
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set buffer [insert_buffer -buffer_cell $cts_memory_buffer -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_memory -net_name clock_memory]
  puts "cts: $pin_name behind [get_full_name $buffer], fed from [$feed getName]"
}

# A branch of a few sinks may be left without a tree. Its registers get
# one buffer, so that no register clock pin hangs on the port or the gate.
foreach net [$block getNets] {
  set source ""
  foreach bterm [$net getBTerms] {
    if {[get_property [get_ports [$bterm getName]] is_clock]} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set source [[$iterm getInst] getName]
    }
  }
  if {$source eq ""} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $registers] > 0} {
    set buffer [insert_buffer -buffer_cell $cts_branch_buffer -load_pins $registers -buffer_name clock_branch -net_name clock_branch]
    puts "cts: [llength $registers] registers on $source had no tree, now behind [get_full_name $buffer]"
  }
}

# Tree buffers onto the ground straps. A tree buffer draws the most current
# of the cells around it, and 2 um along an M1 rail from the nearest strap
# it made the next worst drop (1.07% on VSS at a row's end beside a memory).
# Each one moves to the nearest strap within half a pitch whose place
# is inside a row, and legalization takes it from there.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
}
set reach [expr {round($tree_buffer_strap_reach * $dbu)}]
set snapped 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match clock_branch* [$inst getName]] &&
      ![string match clock_memory* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set half [expr {([$box xMax] - [$box xMin]) / 2}]
  set centre [expr {[$box xMin] + $half}]
  set target ""
  foreach strap $ground_straps {
    if {abs($strap - $centre) > $reach} {
      continue
    }
    foreach row $rows {
      lassign $row row_y row_left row_right
      if {$row_y == [$box yMin] && $strap - $half >= $row_left && $strap + $half <= $row_right} {
        if {$target eq "" || abs($strap - $centre) < abs($target - $centre)} {
          set target $strap
        }
      }
    }
  }
  if {$target ne ""} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $target - $centre}] $y
    incr snapped
  }
}
puts "cts: $snapped tree buffers moved onto ground straps"
detailed_placement

# Constraints again, now that the tree stands
load_clocked_constraints
estimate_parasitics -placement

report_clocks $report_dir/clock_tree.txt

# Repair: setup at the slow corner, then hold at the fast one with a margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clocks $report_dir/clock.txt
report_stage
save_stage cts
