# Floorplan and scan rules on a placed block's DEF; exits 1 on a violation

set block_name $::env(BLOCK)
source $::env(FLOW_DIR)/$block_name/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "pass $message"
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}

# Utilization: standard cells with buffers, clock cells and taps, without
# fill and decap, over the core less the memories
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $memory_area)}]
if {$stage eq "place"} {
  set expected [expr {$utilization * $utilization_growth}]
  set label [format "utilization %.1f%% placed, %.1f%% expected routed (growth %.2f)" $utilization $expected $utilization_growth]
} else {
  set expected $utilization
  set label [format "utilization %.1f%% routed" $utilization]
}
if {abs($expected - $utilization_target) > $utilization_tolerance} {
  fail "$label, target $utilization_target% within $utilization_tolerance"
} else {
  pass $label
}

# Memory keep-outs: no standard cell within a halo of a memory
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach memory $memories {
  set box [$memory getBBox]
  set x_min [expr {[$box xMin] - $halo}]
  set y_min [expr {[$box yMin] - $halo}]
  set x_max [expr {[$box xMax] + $halo}]
  set y_max [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x_max && [$cell xMax] > $x_min && [$cell yMin] < $y_max && [$cell yMax] > $y_min} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells within $macro_halo um of [$memory getName]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$memory getName] lies outside the core"
  }
}
pass "keep-outs checked around [llength $memories] memories"

# Strips in front of the memory pins, held at half density for the hold
# buffers that the clock tree stage puts there
if {$stage eq "place"} {
  set densest 0.0
  foreach memory $memories {
    set box [$memory getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set side ""
    foreach iterm [$memory getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set side [expr {[[$iterm getBBox] xMin] < $centre ? "west" : "east"}]
        break
      }
    }
    if {$side eq "west"} {
      set x_min [expr {[$box xMin] - ($macro_halo + $pin_room_width) * $dbu}]
      set x_max [expr {[$box xMin] - $macro_halo * $dbu}]
    } else {
      set x_min [expr {[$box xMax] + $macro_halo * $dbu}]
      set x_max [expr {[$box xMax] + ($macro_halo + $pin_room_width) * $dbu}]
    }
    set y_min [$box yMin]
    set y_max [$box yMax]
    set covered 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      set overlap_x [expr {min([$cell xMax], $x_max) - max([$cell xMin], $x_min)}]
      set overlap_y [expr {min([$cell yMax], $y_max) - max([$cell yMin], $y_min)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set covered [expr {$covered + double($overlap_x) * $overlap_y}]
      }
    }
    set density [expr {100.0 * $covered / (($x_max - $x_min) * double($y_max - $y_min))}]
    set densest [expr {max($densest, $density)}]
    if {$density > $pin_room_density} {
      fail [format "pin strip of %s is %.1f%% full, over %d%%" [$memory getName] $density $pin_room_density]
    }
  }
  pass [format "pin strips at most %.1f%% full" $densest]
}

# Memory orientation: pins face the PE bay between a PE's two memories
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set expected_orientation {
  fakeregfile_128x64 {west MY east R0}
  fakeram_256x64 {west R0 east MY}
  fakeram7_256x32 {west R0 east R0}
}
foreach memory $memories {
  set master [[$memory getMaster] getName]
  set box [$memory getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east"}]
  set wanted [dict get [dict get $expected_orientation $master] $side]
  if {[$memory getOrient] ne $wanted} {
    fail "[$memory getName] ($master, $side) is [$memory getOrient], not $wanted"
  }
}
pass "orientation of [llength $memories] memories"

# Pin sides by prefix, and layers
set pin_rules {
  south {core_clk rst_n sl_* ld_* ig_* eg_* st_* scan_mode scan_en}
  west {lw_in_* lw_out_* ol_out_* scan_in*}
  east {le_in_* le_out_* ol_in_* scan_out*}
}
set pin_layers [dict create south $south_pin_layer west $side_pin_layer east $side_pin_layer]
set pin_height [dict create]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  dict for {edge patterns} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$wanted eq "" || [llength $pins] == 0} {
    fail "port $name has no rule or no pin"
    incr misplaced
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set edge ""
      if {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      }
      set layer [[$box getTechLayer] getName]
      if {$edge ne $wanted || $layer ne [dict get $pin_layers $wanted]} {
        if {$misplaced < 10} {
          fail "port $name is on the $edge edge on $layer, not the $wanted edge on [dict get $pin_layers $wanted]"
        }
        incr misplaced
      }
      dict set pin_height $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
if {$misplaced == 0} {
  pass "pin sides and layers of [llength [$block getBTerms]] ports"
} elseif {$misplaced >= 10} {
  fail "$misplaced ports on the wrong edge or layer in all"
}

# Side pins that meet a neighbour's pins across the channel
set pairs {lw_in_ le_out_ lw_out_ le_in_ ol_out_ ol_in_ scan_in scan_out}
set unpaired 0
foreach {west east} $pairs {
  dict for {name height} $pin_height {
    if {[string first $west $name] == 0} {
      set partner $east[string range $name [string length $west] end]
      if {![dict exists $pin_height $partner] || [dict get $pin_height $partner] != $height} {
        incr unpaired
      }
    }
  }
}
if {$unpaired > 0} {
  fail "$unpaired west pins without an east partner at the same height"
} else {
  pass "west and east pins pair up"
}

# Scan: every flop but the excepted ones is a scan flop
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  incr flops
  if {[string match SDF* $master]} {
    incr scan_flops
  } else {
    set excepted 0
    foreach pattern $scan_exceptions {
      if {[string match $pattern [$inst getName]]} {
        set excepted 1
      }
    }
    if {!$excepted} {
      fail "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
if {$flops == 0} {
  fail "no flops found"
} else {
  pass [format "scan flops %d of %d (%.1f%%)" $scan_flops $flops [expr {100.0 * $scan_flops / $flops}]]
}

# B0 room: a free hard blockage near each PE's first write-enable register
set rooms {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend rooms [$blockage getBBox]
  }
}
set registers 0
foreach inst [$block getInsts] {
  if {![string match {*u_pe.dm_we_s2*} [$inst getName]]} {
    continue
  }
  incr registers
  set cell [$inst getBBox]
  set near ""
  foreach room $rooms {
    set gap_x [expr {max(0, max([$room xMin] - [$cell xMax], [$cell xMin] - [$room xMax]))}]
    set gap_y [expr {max(0, max([$room yMin] - [$cell yMax], [$cell yMin] - [$room yMax]))}]
    if {hypot($gap_x, $gap_y) <= 10.0 * $dbu} {
      set near $room
    }
  }
  if {$near eq ""} {
    fail "no B0 room within 10 um of [$inst getName]"
    continue
  }
  set area [expr {[microns [$near getDX]] * [microns [$near getDY]]}]
  if {$area < $b0_room_width * $b0_room_height - 0.01} {
    fail [format "B0 room beside %s is %.1f um2" [$inst getName] $area]
  }
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$box xMax] > [$near xMin] && [$box yMin] < [$near yMax] && [$box yMax] > [$near yMin]} {
      fail "[$other getName] lies in the B0 room beside [$inst getName]"
    }
  }
}
if {$registers == 0} {
  fail "no dm_we_s2 register found"
} else {
  pass "B0 room beside $registers write-enable registers"
}

# The highest routing level that a routed net's wire reaches
proc wire_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set level 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $paths} {
      set level [expr {max($level, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  return $level
}

# Routing layers: settings against the sign-off limits, then the layout
set limits [open signoff/$block_name.limits.toml]
set top_layer ""
foreach line [split [read $limits] "\n"] {
  regexp {^top_layer\s*=\s*"([^"]+)"} $line -> top_layer
}
close $limits
if {$max_routing_layer ne $top_layer} {
  fail "routing stops at $max_routing_layer in the settings, at $top_layer in the limits"
}
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_level $wire] > $top_level} {
    fail "net [$net getName] has a wire above $max_routing_layer"
  }
}
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $max_routing_layer} {
        fail "supply pin of [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pins"
}
pass "routing layers up to $max_routing_layer, $supply_pins supply pins"

if {$failures > 0} {
  puts "check_floorplan: $failures violations"
  exit 1
}
puts "check_floorplan: all rules hold"
exit 0
