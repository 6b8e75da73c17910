# Gate on a placed block: timing coverage, constraints, macros and supplies;
# exits 1 on a violation

set block_name $::env(BLOCK)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "pass $message"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(GATE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Constraints: every object that a command names must exist. The timer
# only warns about a name that matches nothing, so the messages are
# counted from the log that the caller keeps.
foreach sdc $::env(GATE_SDC) {
  puts "check_place: reading $sdc"
  read_sdc $sdc
}

# Unconstrained endpoints and unclocked registers
with_output_to_variable check_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set lines [lsearch -all -inline -not [split $check_report "\n"] {}]
if {[llength $lines] == 0} {
  pass "check_setup finds no unconstrained endpoint, unclocked register, loop or bad generated clock"
} else {
  foreach line [lrange $lines 0 19] {
    puts "  $line"
  }
  fail "check_setup reports [llength $lines] lines"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid,
# overlapping no other macro
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0 && $block_name eq "pea_cluster"} {
  fail "no macro in the block"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
pass "[llength $macros] macros checked for placement, core and overlap"

# Supplies: every supply pin of every instance is on a supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins == 0} {
  pass "every supply pin is on a supply net"
} else {
  fail "$open_pins supply pins are not on a supply net"
}

if {$failures} {
  puts "check_place: $failures violations"
  exit 1
}
puts "check_place: clean"
