# Libraries, constraints and shared procs for every layout stage

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)/$::env(STAGE)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $report_dir

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/$block/settings.tcl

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

# Every stage leaves a database for the next and a DEF for the open tools
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog -remove_cells {TAPCELL*} $::build_dir/$name.v
}

proc report_stage {} {
  set file $::report_dir/timing.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $file
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_design_area > $::report_dir/area.txt
  report_cell_usage > $::report_dir/cells.txt
}
