# The top's worst paths across the cluster pins, with the cluster's view and flat

proc fail {message} {
  puts "abstract_against_flat: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      fail "cannot read $file"
    }
  }
  return $files
}

set view [setting COMPARE_VIEW]
set corner [setting COMPARE_CORNER]
set count [setting COMPARE_PATHS]
set tolerance [setting COMPARE_TOLERANCE]
set folder [setting COMPARE_DIR]
set top_netlist [readable [setting FLAT_TOP_NETLIST]]
set top_spef [readable [setting FLAT_TOP_SPEF]]
set sdc [readable [setting SDC_FUNC]]
set libraries [readable [concat [setting [string toupper $corner]_CELL_LIBS] [setting FLAT_MEMORY_LIBS]]]
if {$view ni {abstract flat}} {
  fail "COMPARE_VIEW is $view, not abstract or flat"
}

# Setup at the slow corner, hold at the fast one
set kind [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $kind]

# Abstract: the cluster is its Liberty view. Flat: every copy links to the
# routed netlist and gets its SPEF.
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  if {$view eq "abstract"} {
    read_liberty [readable [setting CLUSTER_LIB]]
  } else {
    read_verilog [readable [setting FLAT_CLUSTER_NETLIST]]
  }
  read_verilog $top_netlist
  link_design pea_top
} message]} {
  fail "the netlists do not link: $message"
}

# The timer links a cell that no library has as an empty box, which would
# time as nothing
set unbound [llength [lmap cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_lib_cells -quiet -of_objects $cell] ne ""} continue
  set cell
}]]
if {$unbound > 0} {
  fail "$unbound cells have no timing view"
}

set clusters [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pea_cluster" *] {get_full_name $cell}]]
if {[llength $clusters] != 8} {
  fail "[llength $clusters] cluster copies in $top_netlist, 8 expected"
}

# Constraints before parasitics, as in flat timing
if {[catch {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $top_spef
  if {$view eq "flat"} {
    set cluster_spef [readable [setting FLAT_CLUSTER_SPEF]]
    foreach cluster $clusters {
      read_spef -path $cluster $cluster_spef
    }
  }
} message]} {
  fail "the constraints or parasitics do not read: $message"
}

# The memory views are typical only, as in the cluster's constraints
if {$view eq "flat"} {
  set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_check $memories
}

# Worst path through one cluster pin: slack, startpoint, endpoint, and the
# times at its two ends: the data's arrival at the startpoint and the
# required time at the endpoint. The ports' budgets count from the mean
# register arrival of the session, and the abstract session has no cluster
# register in that mean, so a path from or to a port starts or ends at
# another time in each session. Its difference is taken between its ends:
# a moved start counts against the flat slack, a moved end for it.
proc path_time {path index property} {
  set points [get_property $path points]
  if {[llength $points] == 0} {
    fail "a path to [get_full_name [get_property $path endpoint]] has no points"
  }
  set time [get_property [lindex $points $index] $property]
  if {![string is double -strict $time]} {
    fail "no $property at a point of a path to [get_full_name [get_property $path endpoint]]"
  }
  return $time
}

proc worst_path {pin direction} {
  if {$::view eq "abstract" && $direction eq "input"} {
    set paths [find_timing_paths -to $pin -path_delay $::kind -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -through $pin -path_delay $::kind -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [path_time $path 0 arrival] [path_time $path end required]]
    }
  }
  return $worst
}

# The abstract session picks the pins and writes their slacks, and the
# flat session reads them back
set list_file $folder/${corner}_pins.txt
set rows {}
if {$view eq "abstract"} {
  # Every signal pin of every copy that a constrained path crosses
  foreach direction {input output} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells $clusters] -filter "direction == $direction"] {
      set worst [worst_path $pin $direction]
      if {$worst ne "" && [string is double -strict [lindex $worst 0]] && abs([lindex $worst 0]) < 1e6} {
        lappend found [list [get_full_name $pin] $direction {*}$worst]
      }
    }
    if {[llength $found] == 0} {
      fail "no constrained $check path crosses a cluster $direction pin"
    }
    lappend rows {*}[lrange [lsort -real -index 2 $found] 0 [expr {$count - 1}]]
  }
  file mkdir $folder
  set out [open $list_file w]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
  puts "abstract_against_flat: $check at the $corner corner, [llength $rows] cluster pins written to $list_file"
  exit 0
}

# Flat: the same pins, through the cluster's hierarchical pins
if {![file readable $list_file]} {
  fail "cannot read $list_file; the abstract session runs first"
}
set in [open $list_file]
set picked [split [string trim [read $in]] \n]
close $in
set lines {}
set optimistic {}
set worst_difference 0.0
foreach row $picked {
  lassign [split $row \t] name direction abstract_slack abstract_start abstract_end abstract_arrival abstract_required
  if {![string is double -strict $abstract_arrival] || ![string is double -strict $abstract_required]} {
    fail "no start arrival or end required time for $name in $list_file"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no pin $name in the flat netlist"
  }
  set worst [worst_path $pin $direction]
  if {$worst eq ""} {
    fail "no $check path through $name in the flat netlist"
  }
  lassign $worst flat_slack flat_start flat_end flat_arrival flat_required
  # Shift of the path's ends, flat minus abstract, as it counts against slack
  set shift 0.0
  if {[get_ports -quiet $flat_start] ne ""} {
    if {$abstract_start ne $flat_start} {
      fail "$name: the abstract path starts at $abstract_start and the flat one at $flat_start"
    }
    set shift [expr {$shift + $flat_arrival - $abstract_arrival}]
  }
  if {[get_ports -quiet $flat_end] ne ""} {
    if {$abstract_end ne $flat_end} {
      fail "$name: the abstract path ends at $abstract_end and the flat one at $flat_end"
    }
    set shift [expr {$shift - ($flat_required - $abstract_required)}]
  }
  if {$kind eq "min"} {
    set shift [expr {-$shift}]
  }
  set difference [expr {$flat_slack - $abstract_slack + $shift}]
  if {abs($difference) > abs($worst_difference)} {
    set worst_difference $difference
  }
  if {$difference < -$tolerance} {
    lappend optimistic $name
  }
  lappend lines [format "%-30s %-6s %9.1f %9.1f %+8.1f %+8.1f  %s -> %s" $name $direction \
    $abstract_slack $flat_slack $shift $difference $flat_start $flat_end]
}

set text "Abstract against flat, $check at the $corner corner (slack in ps; ends is the slack that the\n"
append text "flat session loses at a path's port ends through its own budget reference; difference is\n"
append text "flat minus abstract slack, plus ends)\n\n"
append text [format "%-30s %-6s %9s %9s %8s %8s  %s\n" pin side abstract flat ends difference "flat path"]
append text "[join $lines \n]\n"
set report $folder/$corner.txt
set out [open $report w]
puts -nonewline $out $text
close $out
puts $text
# The view may be pessimistic, never optimistic beyond the tolerance
if {[llength $optimistic] > 0} {
  fail [format "the view is optimistic by more than %s ps at %d pins (%s)" $tolerance [llength $optimistic] \
    [join [lrange $optimistic 0 4]]]
}
puts [format "abstract_against_flat: pass, %d pins at the %s corner, largest difference %+.1f ps" [llength $lines] \
  $corner $worst_difference]
exit 0
