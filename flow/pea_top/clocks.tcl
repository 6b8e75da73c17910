# Clock arrivals of the top: cluster insertion from its views, groups of registers, and the report of both clocks

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Cluster insertion delay from its timing view: midway between the
# earliest and the latest register that its clock tree reaches, at the
# slew at its pin. The view tables it against that slew.
proc numbers {text} {
  return [split [string map {" " "" "\\" "" "\n" ""} $text] ,]
}

proc view_tables {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "clocks: $file has no core_clk pin"
  }
  set pin_text [string range $text $start end]
  set tables {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)}]
    if {![regexp $pattern $pin_text -> template index values]} {
      error "clocks: $file gives no $kind for core_clk"
    }
    if {$template ne "scalar" && $index eq ""} {
      set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]*)"\)}]
      if {![regexp $pattern $text -> index]} {
        error "clocks: $file has no index for $template"
      }
    }
    lappend tables [list [numbers $index] [numbers $values]]
  }
  return $tables
}

proc table_value {table slew} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $slew > [lindex $index $at+1]} {incr at} {}
  set low [lindex $index $at]
  set high [lindex $index $at+1]
  set share [expr {($slew - $low) / double($high - $low)}]
  return [expr {[lindex $values $at] + $share * ([lindex $values $at+1] - [lindex $values $at])}]
}

set view_files [dict create slow [lindex $::env(MACRO_LIBS) 0] fast [lindex $::env(MACRO_LIBS_FAST) 0]]
set view_tables [dict create]
foreach corner $corners {
  dict set view_tables $corner [view_tables [dict get $view_files $corner]]
}

proc view_latency {corner slew} {
  lassign [dict get $::view_tables $corner] early late
  return [expr {([table_value $early $slew] + [table_value $late $slew]) / 2.0}]
}

# Rising-edge clock arrival at a pin, midway between early and late
proc arrival {corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocks: no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc arrivals {corner pins} {
  return [lmap pin $pins {arrival $corner $pin}]
}

proc pin_slew {corner pin} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 [get_pins $pin]}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> low high]} {
    error "clocks: no rising slew at $pin"
  }
  return [expr {($low + $high) / 2.0}]
}

# Top registers by the delay line whose tree clocks them (the cluster's
# index, or cfg), found by walking back from each clock pin
proc line_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_delay_([0-9]+|cfg)_} [$driver getName] -> key]} {
      return $key
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc register_groups {} {
  set groups [dict create]
  set lines [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {![dict exists $lines [$net getName]]} {
      dict set lines [$net getName] [line_of $net]
    }
    set key [dict get $lines [$net getName]]
    if {$key eq ""} {
      error "clocks: [$inst getName] hangs on no delay line"
    }
    dict lappend groups $key [$inst getName]/CLK
  }
  return $groups
}

# The core_clk registers that exchange data with the cfg_clk registers
proc exchange_registers {groups} {
  set core_names [dict create]
  dict for {key pins} $groups {
    if {$key ne "cfg"} {
      foreach pin $pins {
        dict set core_names [file dirname $pin] 1
      }
    }
  }
  set cfg_names [lmap pin [dict get $groups cfg] {file dirname $pin}]
  set neighbours [concat \
    [get_fanout -from [get_pins -quiet [lmap name $cfg_names {string cat $name /QN}]] -endpoints_only -only_cells] \
    [get_fanin -to [get_pins -quiet [concat [lmap name $cfg_names {string cat $name /D}] [lmap name $cfg_names {string cat $name /SI}]]] \
      -startpoints_only -only_cells]]
  return [lsort -unique [lmap cell $neighbours {
    set name [get_full_name $cell]
    if {![dict exists $core_names $name]} {
      continue
    }
    string cat $name /CLK
  }]]
}

# Insertion and skew at each corner. Cluster registers stand at their pin
# plus the view's insertion; flat timing measures them.
proc report_tree {file groups exchange} {
  set text ""
  foreach corner $::corners {
    set clusters {}
    set inside {}
    for {set index 0} {$index < 8} {incr index} {
      set pin u_cluster$index/core_clk
      lappend clusters [arrival $corner $pin]
      lappend inside [expr {[lindex $clusters end] + [view_latency $corner [pin_slew $corner $pin]]}]
    }
    set core {}
    set lines {}
    foreach key [lsort [dict keys $groups]] {
      if {$key eq "cfg"} {
        continue
      }
      set times [arrivals $corner [dict get $groups $key]]
      lappend core {*}$times
      append lines [format "  leaf %s: %d registers, %.1f to %.1f ps, mean %.1f; cluster pin %.1f, its registers %.1f\n" \
        $key [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
        [lindex $clusters $key] [lindex $inside $key]]
    }
    set cfg [arrivals $corner [dict get $groups cfg]]
    set partners [arrivals $corner $exchange]
    set all [concat $core $inside]
    append text "corner $corner, cluster registers at their pin plus the insertion that the view gives\n"
    append text $lines
    append text [format "core_clk: clusters' pins %.1f to %.1f ps, top registers %.1f to %.1f, mean %.1f; skew with the clusters' registers %.1f\n" \
      [tcl::mathfunc::min {*}$clusters] [tcl::mathfunc::max {*}$clusters] [tcl::mathfunc::min {*}$core] \
      [tcl::mathfunc::max {*}$core] [mean $core] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    append text [format "cfg_clk: %d registers %.1f to %.1f ps, mean %.1f; the %d core_clk registers they exchange data with, mean %.1f; offset %+.1f\n\n" \
      [llength $cfg] [tcl::mathfunc::min {*}$cfg] [tcl::mathfunc::max {*}$cfg] [mean $cfg] [llength $partners] [mean $partners] \
      [expr {[mean $cfg] - [mean $partners]}]]
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  puts $text
}

# Clock buffers placed by script, kept as built by the later steps
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "clocks: no cell $name"
  }
  return $found
}

# The net that a buffer drives takes the buffer's name with _out, since a
# net named as an instance makes the nodes of its SPEF read as pins
proc add_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [master $cell] $name]
  $inst setLocation [expr {round($x * $dbu) - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::clock_cells $inst
  return $output
}

# Delay lines are chains of buffers named clock_delay_KEY_N, KEY being the
# cluster's index or cfg, from a leaf node of the trunk to a tree
proc line_name {key} {
  if {![info exists ::line_serial]} {
    set ::line_serial 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^clock_delay_\w+_([0-9]+)$} [$inst getName] -> serial]} {
        set ::line_serial [expr {max($::line_serial, $serial + 1)}]
      }
    }
  }
  set name clock_delay_${key}_$::line_serial
  incr ::line_serial
  return $name
}

proc find_lines {} {
  set lines [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_delay_([0-9]+|cfg)_[0-9]+$} [$inst getName] -> key]} {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {![string match clock_delay_${key}_* $driver]} {
      dict set lines $key [list $inst]
    }
  }
  dict for {key line} $lines {
    while 1 {
      set next ""
      foreach iterm [[[[lindex $line end] findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match clock_delay_${key}_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend line $next
    }
    dict set lines $key $line
  }
  return $lines
}

proc lengthen {key} {
  set line [dict get $::delay_lines $key]
  set head [lindex $line 0]
  set input [[$head findITerm A] getNet]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$head getLocation] x y
  [$head findITerm A] disconnect
  set net [add_buffer [line_name $key] [[$head getMaster] getName] [expr {$x / double($dbu) - $::delay_pitch}] \
    [expr {$y / double($dbu)}] $input]
  [$head findITerm A] connect $net
  dict set ::delay_lines $key [linsert $line 0 [lindex $::clock_cells end]]
}

proc shorten {key} {
  set line [dict get $::delay_lines $key]
  lassign $line head next
  set input [[$head findITerm A] getNet]
  set output [[$head findITerm Y] getNet]
  [$next findITerm A] disconnect
  [$next findITerm A] connect $input
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  dict set ::delay_lines $key [lrange $line 1 end]
}

# Each line is trimmed at the slow corner until its registers stand at
# their aim: a leaf's registers at their cluster's pin plus the cluster's
# insertion, the cfg_clk registers at the mean of the core_clk registers
# that they exchange data with. A tree's own delay does not move as its
# line changes, so only the line ends are timed again. refresh brings the
# parasitics up to date after a round of changes.
proc keep_lines {keep} {
  dict for {key line} $::delay_lines {
    foreach inst $line {
      $inst setDoNotTouch $keep
      [[$inst findITerm A] getNet] setDoNotTouch $keep
      [[$inst findITerm Y] getNet] setDoNotTouch $keep
    }
  }
}

proc trim_lines {label groups exchange refresh} {
  set ::delay_lines [find_lines]
  keep_lines 0
  set corner [lindex $::corners 0]
  set tree_delay [dict create]
  dict for {key pins} $groups {
    set line_end [[lindex [dict get $::delay_lines $key] end] getName]/Y
    dict set tree_delay $key [expr {[mean [arrivals $corner $pins]] - [arrival $corner $line_end]}]
  }
  for {set round 1} {$round <= $::delay_rounds} {incr round} {
    set changed 0
    dict for {key line} $::delay_lines {
      if {$key eq "cfg"} {
        set aim [mean [arrivals $corner $exchange]]
      } else {
        set pin u_cluster$key/core_clk
        set aim [expr {[arrival $corner $pin] + [view_latency $corner [pin_slew $corner $pin]]}]
      }
      set line_end [arrival $corner [[lindex $line end] getName]/Y]
      set stage [expr {($line_end - [arrival $corner [[lindex $line 0] getName]/A]) / [llength $line]}]
      set late [expr {$line_end + [dict get $tree_delay $key] - $aim}]
      set steps [expr {round(-$late / $stage)}]
      puts [format "%s: round %d, leaf %s %+.1f ps from its aim, %d buffers of %.1f ps, %+d" \
        $label $round $key $late [llength $line] $stage $steps]
      for {set step 0} {$step < $steps} {incr step} {
        lengthen $key
      }
      for {set step 0} {$step < -$steps && [llength [dict get $::delay_lines $key]] > 1} {incr step} {
        shorten $key
      }
      if {$steps != 0} {
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    uplevel #0 $refresh
  }
  keep_lines 1
}
