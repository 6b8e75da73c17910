# Scan chain rules on a stitched block's DEF; exits 1 on a violation

set block_name $::env(BLOCK)
source $::env(FLOW_DIR)/$block_name/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHAINS_DEF)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "pass $message"
}

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# A buffer or an inverter: one signal input, one signal output, no clock
proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master] || [string match $::scan_lockup_cell $master]
      || [[$inst getMaster] isBlock]} {
    return 0
  }
  return [expr {[llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}]
}

# The scan inputs (an SI pin or a lockup latch's D) that a net reaches
# through buffers and inverters, as {inst pin}, and the ports that it reaches
proc successors {net} {
  set elements {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend elements [list $inst SI]
    } elseif {$master eq $::scan_lockup_cell && $pin eq "D"} {
      lappend elements [list $inst D]
    } elseif {[passes_through $inst]} {
      set next [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {$next ne "NULL"} {
        lassign [successors $next] more more_ports
        lappend elements {*}$more
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $elements $ports]
}

# The clock branch of a flop or latch: the first driver behind its clock
# pin that is not a buffer or an inverter, or the port
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return "undriven"
  }
  set key [$net getName]
  if {![info exists ::branches($key)]} {
    set ::branches($key) [branch_of_net $net]
  }
  return $::branches($key)
}

proc branch_of_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![passes_through $driver]} {
      return [expr {$driver eq "" ? "undriven" : [$driver getName]}]
    }
    set net [[lindex [signal_pins $driver INPUT] 0] getNet]
  }
  return "undriven"
}

proc edge_of {bterm} {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        return west
      } elseif {[$box xMax] >= [$die xMax]} {
        return east
      } elseif {[$box yMin] <= [$die yMin]} {
        return south
      } elseif {[$box yMax] >= [$die yMax]} {
        return north
      }
    }
  }
  return none
}

# Every scan flop must be on one chain
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set lengths {}
set traced [dict create]
set chains_broken 0
set lockups 0
set crossings 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  if {[edge_of $input] ne "west" || [edge_of $output] ne "east"} {
    fail "chain $chain runs from the [edge_of $input] edge to the [edge_of $output] edge, not west to east"
  }

  set net [$input getNet]
  set flops 0
  set last ""
  set latch ""
  set ended 0
  while {$net ne "NULL"} {
    lassign [successors $net] elements ports
    # Functional outputs may hang on a chain; another chain's end may not
    set scan_ports [lsearch -all -inline -glob $ports scan_out*]
    if {[llength $scan_ports] > 0} {
      if {$scan_ports ne [list [$output getName]] || [llength $elements] > 0} {
        fail "chain $chain reaches [join $scan_ports {, }] and [llength $elements] scan inputs after $flops flops"
      }
      set ended 1
      break
    }
    if {[llength $elements] != 1} {
      fail "chain $chain reaches [llength $elements] scan inputs after $flops flops"
      break
    }
    lassign [lindex $elements 0] inst pin
    set name [$inst getName]

    # Lockup latch: clocked from the branch that launches into it
    if {$pin eq "D"} {
      incr lockups
      if {$last eq "" || [branch_of $inst] ne [branch_of $last]} {
        fail "lockup latch $name is not clocked from the branch of the flop before it"
      }
      set latch $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }

    set holder [dict get $scan_flops $name]
    if {$holder != 0} {
      fail "chain $chain meets $name, which chain [expr {$holder - 1}] holds"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    dict lappend traced $chain $name
    if {$last ne "" && [branch_of $inst] ne [branch_of $last]} {
      incr crossings
      if {$latch eq ""} {
        fail "chain $chain passes from [branch_of $last] to [branch_of $inst] at $name without a lockup latch"
      }
    }
    set last $inst
    set latch ""
    incr flops
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain stops after $flops flops without reaching [$output getName]"
  }
  lappend lengths $flops
  if {!$ended} {
    set chains_broken 1
  }
}

set missing 0
dict for {name holder} $scan_flops {
  set excepted 0
  foreach pattern $scan_exceptions {
    if {[string match $pattern $name]} {
      set excepted 1
    }
  }
  if {$holder == 0 && !$excepted} {
    if {$missing < 10} {
      fail "scan flop $name is on no chain"
    }
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing scan flops on no chain in all"
}

if {!$chains_broken && [llength $lengths] == $scan_chain_count} {
  pass "$scan_chain_count chains from scan_in on the west edge to scan_out on the east edge"
}
if {!$chains_broken && [llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set summary "chains of $shortest to $longest flops, [tcl::mathop::+ {*}$lengths] in all"
  if {$longest > $scan_chain_max_flops} {
    fail "$summary, longest over $scan_chain_max_flops"
  } else {
    pass $summary
  }
}
if {!$chains_broken} {
  pass "$crossings crossings between clock branches, $lockups lockup latches"
}

# The chain list that the stitch stage wrote, against the chains as traced
if {[info exists ::env(CHAINS_LIST)]} {
  set handle [open $::env(CHAINS_LIST)]
  set listed [dict create]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line " "] chain position name master
    if {$master ne $scan_lockup_cell} {
      dict lappend listed $chain $name
    }
  }
  close $handle
  set differing 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set from_list [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
    set from_layout [expr {[dict exists $traced $chain] ? [dict get $traced $chain] : {}}]
    if {$from_list ne $from_layout} {
      fail "chain $chain differs from $::env(CHAINS_LIST)"
      incr differing
    }
  }
  if {$differing == 0} {
    pass "the chain list gives every chain in the traced order"
  }
}

if {$failures > 0} {
  puts "check_chains: $failures violations"
  exit 1
}
puts "check_chains: all rules hold"
exit 0
