# Libraries, constraints and shared procs for every layout stage

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)/$::env(STAGE)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $report_dir

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/$block/settings.tcl
# A speed grade changes some of the level's settings in a file of its own
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source $::env(FLOW_DIR)/$block/settings_$::env(GRADE).tcl
}

# Physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Timing views: the SRAM views are typical only, so both corners read them
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libraries [concat $::env([string toupper $corner]_CELL_LIBS) $::env(MACRO_LIBS)]
  # A hardened block has a view of each corner (MACRO_LIBS_FAST and so on)
  set corner_macros MACRO_LIBS_[string toupper $corner]
  if {[info exists ::env($corner_macros)] && $::env($corner_macros) ne ""} {
    set libraries [concat $::env([string toupper $corner]_CELL_LIBS) $::env($corner_macros)]
  }
  foreach lib $libraries {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# Reads the block's netlist or the database of an earlier stage
proc load_design {source} {
  if {[file extension $source] eq ".odb"} {
    read_db $source
  } else {
    read_verilog $source
    link_design $::block
  }
}

# Constraints (with their derates) and the layout tool's own settings
proc load_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE)
  if {[info exists ::env(LAYOUT_HOOK)] && [file exists $::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
  }
}

# Behind the clock tree: the port budgets count from the registers' mean
# clock arrival, and clock wires, routed on M4 and M5, are estimated as M5
# (19 ohm/um) rather than at the platform's 51 ohm/um
proc load_clocked_constraints {} {
  set ::clock_tree_built 1
  load_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}

# The functional constraints hold the test inputs at 0, and a net held
# constant gets no wire estimate, so repair never saw that the scan_en tree
# misses the slew limit at its 2,611 scan enables. Sign-off times slew
# regardless of case analysis. This repair lifts the case analysis, then
# reads the constraints again.
set test_inputs {scan_en scan_mode}

proc repair_design_with_test_inputs {estimate} {
  unset_case_analysis [get_ports $::test_inputs]
  estimate_parasitics $estimate
  repair_design
  if {[info exists ::clock_tree_built]} {
    load_clocked_constraints
  } else {
    load_constraints
  }
  estimate_parasitics $estimate
}

# End caps on the grid's via arrays. The metal above each array is drawn
# further along its direction, to the given length (um) past the outer cuts.
proc cap_supply_vias {cut_layer_name length} {
  set tech [ord::get_db_tech]
  set cut_layer [$tech findLayer $cut_layer_name]
  set metal [$cut_layer getUpperLayer]
  set reach [expr {round($length * [$tech getDbUnitsPerMicron])}]
  set capped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set cuts [lmap box [$via getBoxes] {
          if {[$box getTechLayer] ne $cut_layer} continue
          list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        if {[llength $cuts] == 0} {
          continue
        }
        lassign [$sbox getViaXY] x y
        set x_min [expr {$x + [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]}]
        set y_min [expr {$y + [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]]}]
        set x_max [expr {$x + [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 2}]]}]
        set y_max [expr {$y + [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]]}]
        if {[$metal getDirection] eq "HORIZONTAL"} {
          set box [list [expr {$x_min - $reach}] $y_min [expr {$x_max + $reach}] $y_max]
        } else {
          set box [list $x_min [expr {$y_min - $reach}] $x_max [expr {$y_max + $reach}]]
        }
        odb::dbSBox_create $swire $metal {*}$box [$sbox getWireShapeType]
        incr capped
      }
    }
  }
  puts "cap_supply_vias: [$metal getName] capped on $capped $cut_layer_name arrays"
}

# Supply vias beside a macro's signal pins. A memory's pins end at its edge,
# and a strap that crosses the memory there lands vias on the supply bars
# between them: the via's enclosure on the bar's metal then stands closer
# to the pin than that metal's spacing (M4.S.2, 40 nm on M4). The pins
# are fixed, so such vias go; the bar keeps its vias on the other straps.
# Vias within the given spacing (um) of a signal pin on that metal are
# removed, and their number is printed.
proc clear_pin_edge_vias {metal_name spacing} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set metal [$tech findLayer $metal_name]
  set gap [expr {round($spacing * [$tech getDbUnitsPerMicron])}]
  # Signal pins of the macros on that metal, filed by the 1 um squares
  # that they touch
  set bucket [$tech getDbUnitsPerMicron]
  set pins [dict create]
  set pin_count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {
        lmap box [$mpin getGeometry] {[$box getTechLayer] getName}
      }]]]
      if {$metal_name ni $layers} {
        continue
      }
      set r [$iterm getBBox]
      set pin [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
      incr pin_count
      for {set bx [expr {[$r xMin] / $bucket}]} {$bx <= [$r xMax] / $bucket} {incr bx} {
        for {set by [expr {[$r yMin] / $bucket}]} {$by <= [$r yMax] / $bucket} {incr by} {
          dict lappend pins $bx,$by $pin
        }
      }
    }
  }
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $metal} {
            continue
          }
          set x0 [expr {$x + [$box xMin] - $gap}]
          set y0 [expr {$y + [$box yMin] - $gap}]
          set x1 [expr {$x + [$box xMax] + $gap}]
          set y1 [expr {$y + [$box yMax] + $gap}]
          set near 0
          for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
              if {![dict exists $pins $bx,$by]} {
                continue
              }
              foreach pin [dict get $pins $bx,$by] {
                lassign $pin px0 py0 px1 py1
                if {$px0 < $x1 && $px1 > $x0 && $py0 < $y1 && $py1 > $y0} {
                  set near 1
                }
              }
            }
          }
          if {$near} {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }
  }
  puts "clear_pin_edge_vias: removed $removed supply vias within $spacing um of $pin_count $metal_name signal pins"
}

# Every stage leaves a database for the next and a DEF for the open tools
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog -remove_cells {TAPCELL*} $::build_dir/$name.v
}

proc report_stage {} {
  set file $::report_dir/timing.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $file
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      set out [open $file a]
      puts $out "\nWorst paths at the $corner corner"
      close $out
      report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end >> $file
    }
  }
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_tns -min >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/limits.txt
  report_design_area > $::report_dir/area.txt
  report_cell_usage > $::report_dir/cells.txt
}

# Insertion delay and skew at each corner: the rising edge at register
# clock pins, early to late, with the memories apart
proc clock_arrivals {corner pins} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [list $early $late]
    }
  }
  return $times
}

# Midway between early and late, as the port budgets count, and the whole
# range with the derates
proc describe_arrivals {label times} {
  if {[llength $times] == 0} {
    return "$label: none\n"
  }
  set middles [lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2}}]
  set first [tcl::mathfunc::min {*}$middles]
  set last [tcl::mathfunc::max {*}$middles]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
  set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
  return [format "%s: %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f; with derates %.1f to %.1f\n" \
    $label [llength $times] $first $last $mean [expr {$last - $first}] $earliest $latest]
}

proc report_clocks {file} {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] is_memory]} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }
  set text ""
  foreach corner $::corners {
    append text "corner $corner\n"
    append text [describe_arrivals registers [clock_arrivals $corner $registers]]
    append text [describe_arrivals memories [clock_arrivals $corner $memories]]
    with_output_to_variable skew {report_clock_skew -corner $corner -digits 1}
    append text "$skew\n"
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  puts $text
}
