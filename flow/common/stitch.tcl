# Scan chains by location, from the west scan inputs to the east scan outputs

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/place.odb
load_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc excepted {name} {
  foreach pattern $::scan_exceptions {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by the clock net that reaches them
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [excepted [$inst getName]]} {
    continue
  }
  dict lappend by_clock [[$inst findITerm CLK] getNet] $inst
}
set main_clock ""
dict for {net insts} $by_clock {
  if {$main_clock eq "" || [llength $insts] > [llength [dict get $by_clock $main_clock]]} {
    set main_clock $net
  }
}

# Items to order: each flop of the largest branch, and each smaller branch
# as one item at its centre. A small branch then stays in one stretch of a
# single chain, which crosses into it and out of it once.
set items {}
dict for {net insts} $by_clock {
  if {$net eq $main_clock} {
    foreach inst $insts {
      lappend items [list {*}[centre $inst] 1 [list $inst]]
    }
    continue
  }
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $insts]
  set ordered [lmap entry [lsort -integer -index 0 [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]] {lindex $entry 1}]
  lappend items [list [expr {$x / $count}] [expr {$y / $count}] $count $ordered]
  puts "stitch: [$net getName] has $count flops, kept together in one chain"
}

# Regions between the memory columns that the chains cross. Every chain
# takes a band of each region, so it crosses each column once.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_column_master} {
    lappend edges [lindex [centre $inst] 0]
  }
}
set edges [lsort -integer -unique $edges]
set regions [lrepeat [expr {[llength $edges] + 1}] {}]
foreach item $items {
  set region 0
  foreach edge $edges {
    if {[lindex $item 0] > $edge} {
      incr region
    }
  }
  lset regions $region [concat [lindex $regions $region] [list $item]]
}

# Bands of equal flop count, from south to north, one for each chain
set chains [lrepeat $scan_chain_count {}]
foreach region $regions {
  set total 0
  foreach item $region {
    incr total [lindex $item 2]
  }
  set before 0
  set bands [lrepeat $scan_chain_count {}]
  foreach item [lsort -integer -index 1 $region] {
    set weight [lindex $item 2]
    set band [expr {min($scan_chain_count - 1, int(($before + $weight / 2.0) * $scan_chain_count / $total))}]
    lset bands $band [concat [lindex $bands $band] [list $item]]
    incr before $weight
  }
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lset chains $chain [concat [lindex $chains $chain] [lsort -integer -index 0 [lindex $bands $chain]]]
  }
}

# Shorter chains: reverse stretches of up to 16 items where that saves wire,
# with both ports held
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc shorten {points} {
  set last [expr {[llength $points] - 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $last - 1} {incr first} {
      for {set second [expr {$first + 1}]} {$second < min($last, $first + 16)} {incr second} {
        set before [expr {[distance [lindex $points $first-1] [lindex $points $first]] +
                          [distance [lindex $points $second] [lindex $points $second+1]]}]
        set after [expr {[distance [lindex $points $first-1] [lindex $points $second]] +
                         [distance [lindex $points $first] [lindex $points $second+1]]}]
        if {$after < $before} {
          set points [lreplace $points $first $second {*}[lreverse [lrange $points $first $second]]]
          set improved 1
        }
      }
    }
  }
  return $points
}

proc clock_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
if {$lockup_master eq "NULL"} {
  error "stitch: no lockup cell $scan_lockup_cell"
}

file mkdir $build_dir
set list_file [open $build_dir/scan_chains.txt w]
puts $list_file "# chain position instance master clock x_um y_um"
set lockups 0
set longest 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set start [port_centre [$input getName]]
  set end [port_centre [$output getName]]

  set points [shorten [concat [list [list {*}$start 0 {}]] [lindex $chains $chain] [list [list {*}$end 0 {}]]]]
  set elements {}
  foreach item [lrange $points 1 end-1] {
    lappend elements {*}[lindex $item 3]
  }

  # Scan input
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }

  # Flops in order. Where the chain passes from one clock branch to
  # another, a latch that is open while the launching clock is low holds
  # the bit for the half period that the two branches may be apart.
  set previous ""
  set position 0
  set wire 0
  set here $start
  foreach inst $elements {
    if {$previous ne "" && [clock_of $inst] ne [clock_of $previous]} {
      lassign [centre $previous] from_x from_y
      lassign [centre $inst] to_x to_y
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      $latch setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [clock_of $previous]
      set net [output_net $latch Q "scan_lockup_${chain}_${lockups}_q"]
      puts $list_file [format "%d %d %s %s %s %.3f %.3f" $chain $position [$latch getName] \
        $scan_lockup_cell [[clock_of $previous] getName] [expr {($from_x + $to_x) / 2.0 / $dbu}] [expr {($from_y + $to_y) / 2.0 / $dbu}]]
      incr position
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst QN "scan_chain_${chain}_$position"]
    set point [centre $inst]
    set wire [expr {$wire + [distance $here $point]}]
    set here $point
    puts $list_file [format "%d %d %s %s %s %.3f %.3f" $chain $position [$inst getName] \
      [[$inst getMaster] getName] [[clock_of $inst] getName] [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    set previous $inst
    incr position
  }
  set wire [expr {$wire + [distance $here $end]}]

  # Scan output: synthesis left it on a tie cell, perhaps behind a buffer
  set port_net [$output getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [get_property [get_lib_cells */[[$driver getMaster] getName]] is_buffer]} {
    set buffer_input [lindex [lmap iterm [$driver getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set tie_net $port_net
    $output disconnect
    $output connect $net
  }
  if {$tie_net ne "NULL"} {
    set loads [lmap iterm [$tie_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set flops [llength $elements]
  set longest [expr {max($longest, $flops)}]
  puts [format "stitch: chain %d, %d flops, %.0f um" $chain $flops [expr {$wire / double($dbu)}]]
}
close $list_file
puts "stitch: $scan_chain_count chains, longest $longest flops, $lockups lockup latches"
if {$longest > $scan_chain_max_flops} {
  error "stitch: a chain of $longest flops, over $scan_chain_max_flops"
}

# The scan inputs have loads only now, so they get their input buffers here
buffer_ports -inputs

# Incremental placement: the latches go to legal sites, repair buffers the
# long hops of the chains and builds the scan enable tree, and setup repair
# takes the scan loads off the late outputs
detailed_placement
repair_design_with_test_inputs -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage stitch
