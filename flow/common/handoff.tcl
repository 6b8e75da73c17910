# Hand-off views that the flow does not write on its way

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/final.odb
set stem $build_dir/$block

switch $::env(VIEW) {
  supply {
    write_verilog -include_pwr_gnd $stem.pg.v
  }
  spef {
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef ${stem}_$corners.spef
  }
  sdc {
    # The grade's constraints of the mode, as every stage reads them. Port
    # budgets count from the routed clock arrival, as in the views.
    set ::clock_tree_built 1
    set sdc $::env(SDC_[string toupper $::env(MODE)])
    read_sdc $sdc
    set written $stem.$::env(MODE).sdc
    write_sdc $written

    # Each clock of the written file must have the period of its grade and mode
    set expected $::env(HANDOFF_PERIODS)
    set handle [open $written]
    set text [read $handle]
    close $handle
    set found [dict create]
    foreach {line name period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+)} $text] {
      dict set found $name $period
    }
    dict for {name period} $expected {
      if {![dict exists $found $name]} {
        file delete $written
        error "handoff: $written has no clock $name"
      }
      if {abs([dict get $found $name] - $period) > 0.01} {
        file delete $written
        error "handoff: $written gives $name a period of [dict get $found $name] ps where its grade and mode want $period ps"
      }
    }
    if {[dict size $found] != [dict size $expected]} {
      file delete $written
      error "handoff: $written has the clocks [dict keys $found], not [dict keys $expected]"
    }
    puts "handoff: $written from $sdc, periods $found"
  }
  default {
    error "handoff: no view $::env(VIEW)"
  }
}
