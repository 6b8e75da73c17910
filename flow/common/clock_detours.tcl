# Clock nets that the router took round a memory, fed again from this side

# A tree buffer and its loads can stand on two sides of a memory that
# reaches the die's edge. The tree is built on estimates that cross the
# memory, while M4 is closed over it, so the routed net goes round the
# memory column. One such net on the cluster (clknet_4_4) took 163 ps to
# the loads beyond the memory, where the others take about 20 ps.

proc pin_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq ""} {
    error "clock_detours: no arrival at $pin"
  }
  return $value
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival [iterm_name $iterm]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc repair_clock_detours {extraction {detour_limit 40} {detour_buffer BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set chain {}
  extract_parasitics {*}$extraction -for_timing

  # Detoured loads of each tree net: late, on a net that the router made
  # at least twice as long as its pins' bounding box
  set detours {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [input_iterms [$driver getInst]]] != 1 || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {[$box getDX] + [$box getDY]}]
    if {[[$net getWire] getLength] < 2 * $span} {
      continue
    }
    set start [pin_arrival [iterm_name $driver]]
    set late {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set delay [expr {[pin_arrival [iterm_name $iterm]] - $start}]
      if {$delay > $detour_limit} {
        lappend late $iterm
        puts "clock_detours: [$net getName] reaches [iterm_name $iterm] [format %.1f $delay] ps after its driver"
      }
    }
    if {[llength $late] > 0} {
      lappend detours [list $net $driver $late]
    }
  }

  if {[llength $detours] == 0} {
    puts "clock_detours: no tree net over $detour_limit ps"
    return
  }
  report_clocks $::report_dir/clock_before_detours.txt

  # From here on the global router follows every change
  global_route -start_incremental

  # A twin of the driver, on the driver's own input net, beside the late loads
  set added {}
  set touched {}
  foreach detour $detours {
    lassign $detour net driver late
    set source [$driver getInst]
    set input [lindex [input_iterms $source] 0]
    set feed [$input getNet]
    set name [$source getName]_far
    set twin [odb::dbInst_create $block [$source getMaster] $name]
    set far_net [odb::dbNet_create $block [$net getName]_far]
    $far_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $far_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$twin findITerm [[$input getMTerm] getName]] connect $feed
    [$twin findITerm [[$driver getMTerm] getName]] connect $far_net

    set sum_x 0
    set sum_y 0
    foreach iterm $late {
      $iterm disconnect
      $iterm connect $far_net
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $late]
    $twin setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $twin setPlacementStatus PLACED
    $twin setSourceType TIMING

    lappend added $twin
    lappend touched $net $feed $far_net
    puts "clock_detours: $name on [$feed getName] drives $count loads of [$net getName]"
  }
  global_connect

  # Legalize the new buffers alone: every other cell is locked meanwhile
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

  # The twin's loads should arrive with the loads that stayed on the
  # driver, and the twin stands nearer the root than the driver did. Small
  # buffers ahead of the twin make up the difference, one while it is
  # more than half a stage.
  set chain_master [[ord::get_db] findMaster $detour_buffer]
  foreach detour $detours twin $added {
    lassign $detour net driver late
    set near {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend near $iterm
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set target [mean_arrival $near]
    set stage_delay 0
    set head [lindex [input_iterms $twin] 0]
    for {set stage 0} {$stage < 4} {incr stage} {
      set deficit [expr {$target - [mean_arrival $late]}]
      if {$deficit < max(10, $stage_delay / 2)} {
        break
      }
      set feed [$head getNet]
      set name [$twin getName]_delay$stage
      set buffer [odb::dbInst_create $block $chain_master $name]
      # A net named as an instance reads as unextracted at sign-off
      set link [odb::dbNet_create $block [$net getName]_far_delay$stage]
      $link setSigType CLOCK
      $head disconnect
      $head connect $link
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $link
      lassign [box_centre [$twin getBBox]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      set head [$buffer findITerm A]
      lappend chain $buffer
      lappend touched $link
      set stage_delay [expr {$deficit - ($target - [mean_arrival $late])}]
      puts "clock_detours: $name ahead of [$twin getName], [format %.1f $stage_delay] ps"
    }
    puts "clock_detours: [$twin getName] loads [format %.1f [expr {[mean_arrival $late] - $target}]] ps from the loads that stayed on [$net getName]"
  }
  global_connect
  if {[llength $chain] > 0} {
    set statuses [dict create]
    foreach inst [$block getInsts] {
      if {[lsearch -exact $chain $inst] >= 0} {
        continue
      }
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst status} $statuses {
      $inst setPlacementStatus $status
    }
  }

  # Incremental route of the changed nets
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/drc_detours.rpt -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    detailed_route -output_drc $::report_dir/drc_detours.rpt -verbose 1
  }

  # The new wires again, with every net's delay from its driver
  extract_parasitics {*}$extraction -for_timing
  foreach detour $detours {
    lassign $detour net driver late
    foreach iterm $late {
      set load [iterm_name $iterm]
      set twin [[$iterm getNet] getName]
      puts "clock_detours: $load now on $twin, [format %.1f [expr {[pin_arrival $load] - [pin_arrival [[$driver getInst] getName]_far/[[$driver getMTerm] getName]]}]] ps after its driver"
    }
  }
  report_clocks $::report_dir/clock_after_detours.txt
}
