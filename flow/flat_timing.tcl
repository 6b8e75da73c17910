# Flat timing of the array at one corner: the top's netlist with each cluster copy's netlist and parasitics.
# Exits 1 when the setup slack at the slow corner or the hold slack at the fast corner is negative, when the
# core_clk skew or the cfg_clk offset at the crossings passes its limit, or when an input is unusable.

proc fail {message} {
  puts "flat_timing: FAIL $message"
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

set corner [setting FLAT_CORNER]
set limit [setting FLAT_SKEW_LIMIT]
set report [setting FLAT_REPORT]
set top_netlist [readable [setting FLAT_TOP_NETLIST]]
set top_spef [readable [setting FLAT_TOP_SPEF]]
set cluster_netlist [readable [setting FLAT_CLUSTER_NETLIST]]
set cluster_spef [readable [setting FLAT_CLUSTER_SPEF]]
set libraries [readable [concat [setting [string toupper $corner]_CELL_LIBS] [setting FLAT_MEMORY_LIBS]]]
set sdc [readable [setting SDC_FUNC]]

# The cluster's own timing view is left out, so that every copy links to
# its netlist
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $cluster_netlist
  read_verilog $top_netlist
  link_design pea_top
} message]} {
  fail "the netlists do not link: $message"
}

set clusters [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pea_cluster" *] {get_full_name $cell}]]
if {[llength $clusters] != 8} {
  fail "[llength $clusters] cluster copies in $top_netlist, 8 expected"
}

proc read_parasitics {} {
  read_spef $::top_spef
  foreach cluster $::clusters {
    read_spef -path $cluster $::cluster_spef
  }
}

# The constraints come first, since a load set after the parasitics would
# be timed without them. The port budgets' reference register is then
# chosen on the netlist alone, and timed with its wires.
if {[catch {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics
} message]} {
  fail "the constraints or parasitics do not read: $message"
}

# The memory views are typical only, as in the cluster's constraints
set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

# Every net that drives a load must carry parasitics, or the SPEF files
# belong to another layout. Nets that drive nothing have none, nor do tie
# cells abutted to their loads.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation summary from the timer:\n$annotation"
}
set section [lindex [split [string map [list "partially unannotated" \x01] $annotation] \x01] 0]
set missing {}
foreach name [lrange [split [string trim $section] \n] 1 end] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend missing [string trim $name]
  }
}
if {[llength $missing] > 0 || $partial > 0} {
  fail "[llength $missing] nets with loads have no parasitics ([lrange $missing 0 4]), $partial only part of them"
}

# Rising-edge arrival at a clock pin, midway between early and late
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list [expr {($early + $late) / 2.0}] $early $late]
  }
  return ""
}

# Clock pins of the registers and memories of a clock, clock gates left out
proc clock_pins {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
      continue
    }
    lappend found $pin
  }
  return $found
}

proc summary {label times} {
  set middles [lmap time $times {lindex $time 0}]
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  return [format "%-12s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $label [llength $times] $low $high \
    [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] [expr {$high - $low}] \
    [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]] [tcl::mathfunc::max {*}[lmap time $times {lindex $time 2}]]]
}

# core_clk over every register and memory of the top and of each copy
set groups [dict create]
foreach pin [clock_pins core_clk] {
  set name [get_full_name $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    fail "no rising core_clk arrival at $name"
  }
  set group top
  foreach cluster $clusters {
    if {[string match $cluster/* $name]} {
      set group $cluster
    }
  }
  dict lappend groups $group $time
  dict set core_arrival $name [lindex $time 0]
}
if {[dict size $groups] != 9} {
  fail "core_clk reaches registers in [dict size $groups] of the 9 parts"
}

set lines {}
set all {}
foreach group [concat top $clusters] {
  lappend lines [summary $group [dict get $groups $group]]
  lappend all {*}[dict get $groups $group]
}
lappend lines [summary all $all]
set middles [lmap time $all {lindex $time 0}]
set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]

# cfg_clk against the top's core_clk registers that it exchanges data with
set cfg_pins [clock_pins cfg_clk]
set cfg_times [lmap pin $cfg_pins {arrival $pin}]
set cfg_cells [get_cells -of_objects $cfg_pins]
set partners {}
foreach cell [concat \
  [get_fanout -from [get_pins -of_objects $cfg_cells -filter "direction == output"] -endpoints_only -only_cells] \
  [get_fanin -to [get_pins -of_objects $cfg_cells -filter "direction == input"] -startpoints_only -only_cells]] {
  set pin [get_full_name $cell]/CLK
  if {[dict exists $core_arrival $pin]} {
    dict set partners $pin [dict get $core_arrival $pin]
  }
}
if {[llength $cfg_times] == 0 || [dict size $partners] == 0} {
  fail "no crossing between cfg_clk and core_clk registers found"
}
set cfg_middles [lmap time $cfg_times {lindex $time 0}]
set partner_times [dict values $partners]
set offset [expr {[tcl::mathop::+ {*}$cfg_middles] / [llength $cfg_middles] - [tcl::mathop::+ {*}$partner_times] / [llength $partner_times]}]
set apart [expr {max([tcl::mathfunc::max {*}$cfg_middles] - [tcl::mathfunc::min {*}$partner_times],
                     [tcl::mathfunc::max {*}$partner_times] - [tcl::mathfunc::min {*}$cfg_middles])}]

# Slack of the functional mode
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]

set text "Flat timing at the $corner corner, functional mode\n\n"
append text [format "setup WNS %.1f ps, TNS %.1f ps\nhold WNS %.1f ps, TNS %.1f ps\n\n" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
append text "core_clk arrival at register and memory clock pins (ps, midway between early and late)\n"
append text [format "%-12s %6s %9s %9s %9s %9s %9s %9s\n" part pins first last mean skew earliest latest]
append text "[join $lines \n]\n\n"
append text [format "cfg_clk: %d registers, %s\n" [llength $cfg_times] [summary cfg_clk $cfg_times]]
append text [format "core_clk registers that exchange data with them: %d\n" [dict size $partners]]
append text [format "cfg_clk offset %+.1f ps on the mean, at most %.1f ps apart\n\n" $offset $apart]
append text [format "core_clk skew %.1f ps, limit %s ps\n" $skew $limit]

with_output_to_variable paths [list report_checks -path_delay min_max -group_path_count 3 -format end]
append text "\n$paths"

file mkdir [file dirname $report]
set out [open $report w]
puts -nonewline $out $text
close $out
puts $text

# Setup is judged at the slow corner and hold at the fast one
if {$corner eq "slow" && $setup_wns < 0} {
  fail [format "setup WNS %.1f ps at the slow corner" [sta::time_sta_ui $setup_wns]]
}
if {$corner eq "fast" && $hold_wns < 0} {
  fail [format "hold WNS %.1f ps at the fast corner" [sta::time_sta_ui $hold_wns]]
}
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
if {$skew > $limit} {
  fail [format "core_clk skew of %.1f ps is over %s ps" $skew $limit]
}
if {$apart > $limit} {
  fail [format "cfg_clk and core_clk registers at the crossings are %.1f ps apart, over %s ps" $apart $limit]
}
puts "flat_timing: pass at the $corner corner"
exit 0
