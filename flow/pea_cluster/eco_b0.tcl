# B0 ECO on the routed A0 cluster: the predicate gate on each PE's data memory write enable

source $::env(FLOW_DIR)/common/setup.tcl
set a0_dir $::env(A0_BUILD_DIR)
load_design $a0_dir/final.odb
load_clocked_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "eco_b0: no cell $name"
  }
  return $found
}

# A0 as it stands, to count the change at the end
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Registers and context memory of each PE
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^pe\\?\[([0-9]+)\\?\]\.u_pe\.(dm_we_s2|dm_we_s3|flag|write_allowed_s2)\$_} $name -> pe register]} {
    if {[dict exists $registers $pe $register]} {
      error "eco_b0: two registers $register in PE $pe"
    }
    dict set registers $pe $register $inst
  } elseif {[regexp {^pe\\?\[([0-9]+)\\?\]\.u_pe\.u_context_memory\.} $name -> pe] && [[$inst getMaster] isBlock]} {
    dict set registers $pe context_memory $inst
  }
}
set pes [lsort -integer [dict keys $registers]]
if {[llength $pes] == 0} {
  error "eco_b0: no PE registers found"
}
foreach pe $pes {
  foreach register {dm_we_s2 dm_we_s3 flag context_memory} {
    if {![dict exists $registers $pe $register]} {
      error "eco_b0: PE $pe has no $register"
    }
  }
  if {[dict exists $registers $pe write_allowed_s2]} {
    error "eco_b0: PE $pe already has write_allowed_s2, so the database is not A0's"
  }
}

# B0 rooms: the hard blockages of the room's size that the floorplan left,
# each taken by the PE whose context memory is nearest, as placement did
set rooms {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]
      && abs([$box getDX] - round($b0_room_width * $dbu)) <= 1
      && abs([$box getDY] - round($b0_room_height * $dbu)) <= 1} {
    lappend rooms $blockage
  }
}
foreach pe $pes {
  lassign [centre [[dict get $registers $pe context_memory] getBBox]] memory_x memory_y
  set nearest ""
  foreach room $rooms {
    lassign [centre [$room getBBox]] room_x room_y
    set distance [expr {abs($room_x - $memory_x) + abs($room_y - $memory_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $room
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "eco_b0: no B0 room left for PE $pe"
  }
  set box [$nearest getBBox]
  dict set registers $pe room [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set rooms [lsearch -all -inline -not -exact $rooms $nearest]
  odb::dbBlockage_destroy $nearest
}

# No fill in the rooms
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match $filler_cells [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach pe $pes {
    lassign [dict get $registers $pe room] x_min y_min x_max y_max
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# From here on the global router follows every change
global_route -start_incremental

# Chains of A0, in shift order. Fields are split on blanks, since instance
# names hold backslashes that a Tcl list would take away.
set chain_lines {}
set handle [open $a0_dir/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend chain_lines [regexp -all -inline {\S+} $line]
  }
}
close $handle

# New logic of each PE. The flop holds write_allowed_s2 itself, so that it
# pairs with the register of the same name in the changed RTL. The gate
# takes the complements that both flops give on QN: ~dm_we_s2 | ~allowed
# stands for ~(dm_we_s2 & write_allowed_s2) wherever ~dm_we_s2 was read.
# It sits in the room beside dm_we_s2, ahead of the wire to dm_we_s3, so the
# reset path into dm_we_s3, its tightest, gains nothing. At the end of that
# wire, the gate cost the routed 93.582 x 100.44 um cluster 229 ps of setup.
set flop_master [[[dict get $registers [lindex $pes 0] dm_we_s2] getMaster] getName]
set nand_master NAND2x1_ASAP7_75t_R
set or_master OR2x2_ASAP7_75t_R
set scan_enable [[$block findBTerm scan_en] getNet]
set touched {}
set added {}
set new_flops {}
set followers {}

foreach pe $pes {
  set write_enable_s2 [dict get $registers $pe dm_we_s2]
  set write_enable_s3 [dict get $registers $pe dm_we_s3]
  set flag [dict get $registers $pe flag]
  set memory [dict get $registers $pe context_memory]
  regexp {^(.*\.u_pe\.)dm_we_s2} [$write_enable_s2 getName] -> prefix

  # Predicate: bit 63 of the context word, unread in A0
  set predicate_pin [$memory findITerm {rd_out[63]}]
  if {$predicate_pin eq "NULL"} {
    error "eco_b0: [$memory getName] has no rd_out\[63\]"
  }
  set predicate [$predicate_pin getNet]
  if {$predicate eq "NULL"} {
    set predicate [odb::dbNet_create $block ${prefix}b0_predicate]
    $predicate_pin connect $predicate
  }
  set flag_inverted [[$flag findITerm QN] getNet]
  set clock [[$write_enable_s2 findITerm CLK] getNet]
  set enable [[$write_enable_s2 findITerm SE] getNet]
  set write_enable_d [[$write_enable_s3 findITerm D] getNet]
  if {$flag_inverted eq "NULL" || $clock eq "NULL" || $write_enable_d eq "NULL"} {
    error "eco_b0: PE $pe has an unconnected flag, clock or dm_we_s3 input"
  }
  if {$enable eq "NULL"} {
    set enable $scan_enable
  }

  # write_allowed_s2 <= ~pred | flag, which is NAND(pred, ~flag)
  set nand [odb::dbInst_create $block [master $nand_master] ${prefix}b0_allowed_gate]
  set flop [odb::dbInst_create $block [master $flop_master] "${prefix}write_allowed_s2\$_DFF_P_"]
  set gate [odb::dbInst_create $block [master $or_master] ${prefix}b0_write_gate]
  set allowed_d [odb::dbNet_create $block ${prefix}b0_allowed_d]
  set allowed_n [odb::dbNet_create $block ${prefix}b0_allowed_n]
  set gated_n [odb::dbNet_create $block ${prefix}b0_write_enable_n]

  [$nand findITerm A] connect $predicate
  [$nand findITerm B] connect $flag_inverted
  [$nand findITerm Y] connect $allowed_d
  [$flop findITerm D] connect $allowed_d

  # A level's settings may put a delay buffer ahead of the new flop, where
  # its clock leaf comes later than the flag's by more than the gate takes
  set held {}
  if {[info exists b0_hold_buffer]} {
    set held [odb::dbInst_create $block [master $b0_hold_buffer] ${prefix}b0_allowed_hold]
    set allowed_held [odb::dbNet_create $block ${prefix}b0_allowed_held]
    [$flop findITerm D] disconnect
    [$held findITerm A] connect $allowed_d
    [$held findITerm Y] connect $allowed_held
    [$flop findITerm D] connect $allowed_held
  }
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  [$flop findITerm QN] connect $allowed_n

  # Scan: the flop follows dm_we_s2 in its chain, on the same clock branch,
  # so it needs no lockup latch
  set index -1
  set position 0
  foreach line $chain_lines {
    incr position
    if {[lindex $line 2] eq [$write_enable_s2 getName]} {
      set index [expr {$position - 1}]
    }
  }
  if {$index < 0} {
    error "eco_b0: [$write_enable_s2 getName] is in no chain of $a0_dir/scan_chains.txt"
  }
  set here [lindex $chain_lines $index]
  set next [lindex $chain_lines $index+1]
  set chain [lindex $here 0]
  if {$next ne "" && [lindex $next 0] eq $chain} {
    set follower [$block findInst [lindex $next 2]]
    if {$follower eq "NULL"} {
      error "eco_b0: chain element [lindex $next 2] is not in the database"
    }
    set scan_pin [$follower findITerm SI]
    if {$scan_pin eq "NULL"} {
      set scan_pin [$follower findITerm D]
    }
  } else {
    # Last flop of its chain: the scan output's buffer or port follows
    set output [$block findBTerm "scan_out\[$chain\]"]
    set scan_pin ""
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set scan_pin $input
          }
        }
      }
    }
    if {$scan_pin eq ""} {
      error "eco_b0: chain $chain ends on no buffer"
    }
  }
  lappend followers [[$scan_pin getInst] getName]/[[$scan_pin getMTerm] getName]

  # The hold buffers in front of the next element stay there: the chain is
  # cut where it leaves dm_we_s2, and the new flop, on the same clock leaf,
  # takes the bit straight from dm_we_s2.
  while 1 {
    set scan_net [$scan_pin getNet]
    set driver ""
    foreach iterm [$scan_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq $write_enable_s2} {
      break
    }
    if {$driver eq ""} {
      error "eco_b0: the scan path out of [$write_enable_s2 getName] has an undriven net"
    }
    set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      error "eco_b0: the scan path out of [$write_enable_s2 getName] passes [$driver getName], no buffer"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set scan_pin $iterm
      }
    }
  }
  $scan_pin disconnect
  [$flop findITerm SI] connect $scan_net
  $scan_pin connect $allowed_n

  # dm_we_s3 <= dm_we_s2 & write_allowed_s2: every other reader of
  # dm_we_s2's QN, which leads to dm_we_s3 behind its synchronous reset,
  # reads the gate instead
  set readers {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] == 0} {
    error "eco_b0: [$write_enable_s2 getName] has no reader besides its scan path"
  }
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $gated_n
  }
  [$gate findITerm A] connect $scan_net
  [$gate findITerm B] connect $allowed_n
  [$gate findITerm Y] connect $gated_n

  # Into the room: the flop on the side of dm_we_s2, the gates towards the memory
  lassign [dict get $registers $pe room] x_min y_min x_max y_max
  lassign [centre [$write_enable_s2 getBBox]] register_x register_y
  set step [expr {($x_max - $x_min) / 5}]
  set order [expr {$register_x < $x_min ? [list $flop {*}$held $gate $nand] : [list $nand $gate {*}$held $flop]}]
  set column 1
  foreach inst $order {
    $inst setLocation [expr {$x_min + $column * $step}] [expr {($y_min + $y_max) / 2}]
    $inst setPlacementStatus PLACED
    incr column
  }

  lappend touched $predicate $flag_inverted $clock $enable $scan_net $allowed_d $allowed_n $gated_n
  lappend added $nand $flop $gate
  if {$held ne ""} {
    lappend touched $allowed_held
    lappend added $held
  }
  lappend new_flops [list $chain $index $flop [lindex $here 4]]
  puts "eco_b0: PE $pe, [$flop getName] on [$clock getName], chain $chain after [$write_enable_s2 getName]"
}
global_connect

# Legalize the new cells alone: every other cell is locked meanwhile
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    continue
  }
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}

foreach inst $added {
  set box [$inst getBBox]
  set inside 0
  foreach pe $pes {
    lassign [dict get $registers $pe room] x_min y_min x_max y_max
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
      set inside 1
    }
  }
  if {!$inside} {
    error "eco_b0: [$inst getName] was legalized outside every B0 room"
  }
}

# Incremental route of the changed nets
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/drc_eco.rpt -verbose 1
if {[detailed_route_num_drvs] > 0} {
  detailed_route -output_drc $report_dir/drc_eco.rpt -verbose 1
}

# Fill, and the checks of the routed block as the final stage makes them
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $report_dir/drc.rpt
set handle [open $report_dir/drc.rpt]
set text [read $handle]
close $handle
set markers [regexp -all -nocase -line {^\s*violation type} $text]
if {$markers == 0 && [string trim $text] ne ""} {
  error "eco_b0: $report_dir/drc.rpt holds markers that this script cannot count"
}
set faults [check_wiring]
puts "eco_b0: $markers routing violations, $faults wiring faults"
set file [open $report_dir/checks.txt w]
puts $file "routing violations $markers"
puts $file "wiring faults $faults"
close $file

# Timing on the extracted routes, and the new paths on their own
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage
report_clocks $report_dir/clock.txt
set pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
foreach pe $pes {
  lappend pins [[dict get $registers $pe dm_we_s3] getName]/D
}
lappend pins {*}$followers
set path_file $report_dir/eco_paths.txt
report_checks -path_delay max -to [get_pins $pins] -group_path_count 8 -format full_clock_expanded > $path_file
report_checks -path_delay min -to [get_pins $pins] -group_path_count 8 -format full_clock_expanded >> $path_file

# A miss on a new path stops the ECO before any database is written
set worst_setup [tcl::mathfunc::min {*}[lmap pin [get_pins $pins] {get_property $pin slack_max}]]
set worst_hold [tcl::mathfunc::min {*}[lmap pin [get_pins $pins] {get_property $pin slack_min}]]
puts [format "eco_b0: new paths, worst setup slack %.2f ps, worst hold slack %.2f ps" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  error "eco_b0: a new path misses timing, see $path_file"
}

unset_case_analysis [get_ports $test_inputs]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits_test_inputs.txt
load_clocked_constraints

# Chains of B0: A0's list with each new flop after dm_we_s2
set b0_lines $chain_lines
foreach entry [lsort -integer -decreasing -index 1 $new_flops] {
  lassign $entry chain index flop clock_name
  lassign [centre [$flop getBBox]] x y
  set line [list $chain [expr {[lindex $b0_lines $index 1] + 1}] [$flop getName] [[$flop getMaster] getName] \
    $clock_name [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]]
  set b0_lines [linsert $b0_lines $index+1 $line]
  for {set later [expr {$index + 2}]} {$later < [llength $b0_lines]} {incr later} {
    set fields [lindex $b0_lines $later]
    if {[lindex $fields 0] != $chain} {
      break
    }
    lset b0_lines $later [lreplace $fields 1 1 [expr {[lindex $fields 1] + 1}]]
  }
}
set handle [open $build_dir/scan_chains.txt w]
foreach fields $b0_lines {
  puts $handle [join $fields " "]
}
close $handle

# What the ECO changed, against A0
set after [dict create]
foreach inst [$block getInsts] {
  dict set after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set counts [dict create added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0]
set changed {}
dict for {name now} $after {
  set fill [string match $filler_cells [lindex $now 0]]
  if {![dict exists $before $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    if {!$fill} {
      lappend changed "added $name [lindex $now 0]"
    }
    continue
  }
  set then [dict get $before $name]
  if {[lindex $then 0] ne [lindex $now 0]} {
    dict incr counts resized
    lappend changed "resized $name [lindex $then 0] [lindex $now 0]"
  }
  if {[lrange $then 1 2] ne [lrange $now 1 2]} {
    dict incr counts [expr {$fill ? "fill_moved" : "moved"}]
    lappend changed "moved $name"
  }
}
dict for {name then} $before {
  if {![dict exists $after $name]} {
    dict incr counts [expr {[string match $filler_cells [lindex $then 0]] ? "fill_removed" : "removed"}]
  }
}

set file [open $report_dir/eco.txt w]
puts $file "cells added [dict get $counts added]"
puts $file "cells moved [dict get $counts moved]"
puts $file "cells resized [dict get $counts resized]"
puts $file "cells removed [dict get $counts removed]"
puts $file "nets rerouted [llength $touched] (wires removed by the ECO)"
puts $file "fill removed [dict get $counts fill_removed], added [dict get $counts fill_added]"
puts $file "cells added or moved [expr {[dict get $counts added] + [dict get $counts moved]}] (at most 150)"
puts $file [format "new paths: worst setup slack %.2f ps, worst hold slack %.2f ps" $worst_setup $worst_hold]
puts $file ""
foreach line $changed {
  puts $file $line
}
puts $file ""
foreach net $touched {
  puts $file "rerouted [$net getName]"
}
close $file
puts "eco_b0: [dict get $counts added] cells added, [dict get $counts moved] moved, [dict get $counts resized] resized, [dict get $counts removed] removed, [llength $touched] nets rerouted"
if {[dict get $counts added] + [dict get $counts moved] > 150} {
  error "eco_b0: more than 150 cells added or moved"
}

save_stage final
write_verilog -include_pwr_gnd -remove_cells {TAPCELL*} $build_dir/final_supply.v
