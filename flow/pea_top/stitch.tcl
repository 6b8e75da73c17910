# Top scan chains by location: each clock's flops on chains of their own, west to east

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

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  return [centre [$bterm getBBox]]
}

# The clock port behind a clock pin, through buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs [lmap pin [$driver getITerms] {
      if {[$pin getIoType] ne "INPUT" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin
    }]
    set cell [get_lib_cells -quiet */[[$driver getMaster] getName]]
    if {[llength $inputs] != 1 || ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan flops by clock; the excepted ones (the reset synchronizers) are no
# scan flops and must stay off every chain
set by_clock [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {[excepted [$inst getName]]} {
    error "stitch: [$inst getName] is a scan flop, but the scan exceptions keep it off the chains"
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    error "stitch: [$inst getName] is clocked by '$clock', which no chain takes"
  }
  dict lappend by_clock $clock $inst
}

# Regions between the clusters. A chain takes a band of each region, south
# to north by flop count, so that every chain runs once from west to east.
set edges {}
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_region_master} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set spans [lsort -integer -index 0 $spans]
for {set index 1} {$index < [llength $spans]} {incr index} {
  lappend edges [expr {([lindex $spans $index-1 1] + [lindex $spans $index 0]) / 2}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Reverse stretches of up to 16 flops where that saves wire, ports held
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

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

file mkdir $build_dir
set list_file [open $build_dir/scan_chains.txt w]
puts $list_file "# chain position instance master clock x_um y_um"
set lengths [dict create]
dict for {clock range} $scan_chains {
  lassign $range first_chain last_chain
  set chain_count [expr {$last_chain - $first_chain + 1}]
  set flops [dict get $by_clock $clock]

  set regions [lrepeat [expr {[llength $edges] + 1}] {}]
  foreach inst $flops {
    set point [centre [$inst getBBox]]
    set region 0
    foreach edge $edges {
      if {[lindex $point 0] > $edge} {
        incr region
      }
    }
    lset regions $region [concat [lindex $regions $region] [list [list {*}$point $inst]]]
  }

  set chains [lrepeat $chain_count {}]
  foreach region $regions {
    set total [llength $region]
    set before 0
    set bands [lrepeat $chain_count {}]
    foreach item [lsort -integer -index 1 $region] {
      set band [expr {min($chain_count - 1, int(($before + 0.5) * $chain_count / $total))}]
      lset bands $band [concat [lindex $bands $band] [list $item]]
      incr before
    }
    for {set band 0} {$band < $chain_count} {incr band} {
      lset chains $band [concat [lindex $chains $band] [lsort -integer -index 0 [lindex $bands $band]]]
    }
  }

  for {set band 0} {$band < $chain_count} {incr band} {
    set chain [expr {$first_chain + $band}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set start [port_centre [$input getName]]
    set end [port_centre [$output getName]]
    set points [shorten [concat [list [list {*}$start {}]] [lindex $chains $band] [list [list {*}$end {}]]]]

    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$input getName]]
      $input connect $net
    }

    set position 0
    set wire 0
    set here $start
    foreach item [lrange $points 1 end-1] {
      lassign $item x y inst
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [output_net $inst QN "scan_chain_${chain}_$position"]
      set wire [expr {$wire + [distance $here [list $x $y]]}]
      set here [list $x $y]
      puts $list_file [format "%d %d %s %s %s %.3f %.3f" $chain $position [$inst getName] \
        [[$inst getMaster] getName] $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr position
    }
    set wire [expr {$wire + [distance $here $end]}]

    # A last hop across the spine (chain 31 ends at the west end, 785 um
    # from its port) starts at the fastest scan flop and runs on repeaters
    # of its own on the upper layers, since the repair's buffers on the
    # lower ones left it far short of the output budget
    set hop [expr {[distance $here $end] / double($dbu)}]
    if {$hop > $long_hop_length} {
      [lindex $points end-1 2] swapMaster [[ord::get_db] findMaster $long_hop_flop]
      set count [expr {int(ceil($hop / $long_wire_spacing))}]
      lassign $here from_x from_y
      lassign $end to_x to_y
      set repeater_master [[ord::get_db] findMaster $long_wire_buffer]
      for {set step 0} {$step < $count} {incr step} {
        set share [expr {$step / double($count)}]
        set repeater [odb::dbInst_create $block $repeater_master "scan_repeater_${chain}_$step"]
        $repeater setLocation [expr {round($from_x + ($to_x - $from_x) * $share)}] [expr {round($from_y + ($to_y - $from_y) * $share)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set net [output_net $repeater Y "scan_repeater_${chain}_${step}_out"]
        $repeater setDoNotTouch 1
        set_net_routing -layers $long_wire_layers [get_nets [$net getName]]
      }
      puts [format "stitch: chain %d ends %.0f um from its port, %d repeaters on %s" $chain $hop $count $long_wire_layers]
    }

    # Scan output: synthesis tied it low, perhaps behind a buffer
    set port_net [$output getNet]
    set driver ""
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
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

    dict set lengths $chain $position
    puts [format "stitch: chain %d (%s), %d flops, %.0f um" $chain $clock $position [expr {$wire / double($dbu)}]]
  }
}
close $list_file

# Trace every chain from its input port to its output port through
# buffers, so that a chain that breaks, meets another clock or ends on
# another port stops the stage
proc next_element {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[get_property [get_lib_cells -quiet */$master] is_buffer]} {
      set output [lindex [lmap other [$inst getITerms] {if {[$other isOutputSignal]} {set other} else continue}] 0]
      set found [next_element [$output getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set chained 0
dict for {clock range} $scan_chains {
  lassign $range first_chain last_chain
  for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    set count 0
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
      lassign [next_element $net] kind element
      if {$kind eq "flop"} {
        if {[clock_root [$element findITerm CLK]] ne $clock} {
          error "stitch: chain $chain meets [$element getName], which $clock does not clock"
        }
        incr count
        set net [[$element findITerm QN] getNet]
      } elseif {$kind eq "port" && $element eq "scan_out\[$chain\]"} {
        break
      } else {
        error "stitch: chain $chain stops after $count flops at '$element'"
      }
    }
    if {$count != [dict get $lengths $chain]} {
      error "stitch: chain $chain traces $count flops, [dict get $lengths $chain] were stitched"
    }
    incr chained $count
  }
}
set scan_flops [llength [concat {*}[dict values $by_clock]]]
if {$chained != $scan_flops} {
  error "stitch: $chained of $scan_flops scan flops are on a chain"
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
puts "stitch: [dict size $lengths] chains of [tcl::mathfunc::min {*}[dict values $lengths]] to $longest flops, $chained in all"
if {$longest > $scan_chain_max_flops} {
  error "stitch: a chain of $longest flops, over $scan_chain_max_flops"
}

# The scan inputs have loads only now, so they get their input buffers here
buffer_ports -inputs

# Repair buffers the other long hops of the chains and builds the scan
# enable tree
global_connect
detailed_placement
repair_design_with_test_inputs -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage stitch
