# Scan flops: each DFFHQNxN becomes the SDFHxN of its flavour, with SE on scan_en

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/pdn.odb
load_constraints

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excepted {name} {
  foreach pattern $::scan_exceptions {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SI follows D until the chains are stitched by location after placement,
# so that a shift captures as the function does and no tie net runs across
# the block.
set swapped 0
set excepted_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[excepted $name]} {
    lappend excepted_flops $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for $name"
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set scan_flop [odb::dbInst_create $block $scan_master "$name.scan"]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan_flop findITerm QN] connect $output
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect

# Flops left without a scan twin, such as those with an asynchronous reset
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} {
    continue
  }
  if {[excepted [$inst getName]]} {
    if {[lsearch -exact $excepted_flops [$inst getName]] < 0} {
      lappend excepted_flops [$inst getName]
    }
    continue
  }
  lappend plain "[$inst getName] ($master)"
}

set file [open $report_dir/scan.txt w]
puts $file "swapped $swapped"
puts $file "excepted [llength $excepted_flops]"
foreach name $excepted_flops {
  puts $file "  $name"
}
puts $file "without scan twin [llength $plain]"
foreach name $plain {
  puts $file "  $name"
}
close $file
puts "scan: $swapped flops swapped, [llength $excepted_flops] excepted, [llength $plain] without scan twin"
if {[llength $plain] > 0} {
  error "scan: flops without a scan twin: [lrange $plain 0 9]"
}

save_stage scan
