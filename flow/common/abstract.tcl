# Views of a block for the level above: the LEF abstract, netlist and SDC,
# or the Liberty view and parasitics of one corner

source $::env(FLOW_DIR)/common/setup.tcl
set source $::env(ABSTRACT_SOURCE)
load_design $::env(BUILD_DIR)/$source.odb
set view $::env(VIEW)
set stem $build_dir/$block
set routed [expr {$source in {route final}}]
set ::clock_tree_built [expr {$source ni {floorplan pdn scan place stitch}}]

# LEF: every layer that the block uses is blocked over its whole area, so
# the top routes over it on M6 and up alone, and meets it at its pins
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $stem.v
  load_constraints
  write_sdc $stem.sdc
  exit
}

# Liberty: from the view constraints, which drive no input, so that the
# view does not count a driving cell into each of its arcs. The session
# holds this corner alone, as one with several gives every view the slow
# clock-to-output.
if {[llength $corners] != 1} {
  error "abstract: a timing view takes one corner, not $corners"
}
read_sdc $::env(SDC_VIEW)
source $platform_dir/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)] && [file exists $::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
if {[info exists ::env(VIEW_HOOK)] && [file exists $::env(VIEW_HOOK)]} {
  source $::env(VIEW_HOOK)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}

# Parasitics: extracted once the block is routed, estimated before. The
# view is timed on the SPEF that it is handed off with.
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${stem}_$view.spef
  read_spef ${stem}_$view.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${block}_$view -cell_name $block ${stem}_$view.lib
