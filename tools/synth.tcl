# Synthesis of one block, driven by the variables that tools.mk exports

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

# Libraries: the first sets the units (ps, fF), macros come last
set_thread_count [setting THREADS 1]
read_liberty {*}[setting SYNTH_CELL_LIBS]
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
read_lef [setting TECH_LEF]
read_lef {*}[setting CELL_LEFS]
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}
set_dont_use [setting DONT_USE]

# Sources
set options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend options -parameter $parameter
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
foreach folder [setting SYNTH_INCLUDES] {
  lappend options -include $folder
}
read_rtl {*}$options {*}[setting SYNTH_FILES]

# Registers keep their names and polarity, so that the RTL check and the
# equivalence proof can pair them, and the ECO finds its registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module [setting SYNTH_KEEP_MODULES] {
  set_keep_hierarchy $module
}

read_sdc -read_dir [setting SDC_HELPER_DIR [file dirname [setting SYNTH_SDC]]] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES $reports/stages]

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_cell_usage > $reports/cells_by_module.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_delay max -group_path_count 10 > $reports/checks.txt
write_netlist -flat -paths $netlist
