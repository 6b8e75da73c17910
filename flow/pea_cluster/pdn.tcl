# Cluster power grid: M1 rails, M3 and M5 straps; the M5 straps are the pins

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/floorplan.odb
load_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The M3 straps tie the rails together between the M5
# straps, which stand over the memories too and feed the top's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -pitch $m3_strap_pitch -offset $m3_strap_offset
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset

# A level's settings may add one VDD strap on M5 off the pitch, where the
# rows beside a memory's pin edge start too far from the nearest pair
if {[info exists m5_edge_strap_offset]} {
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $die_width \
    -offset $m5_edge_strap_offset -nets VDD
}
add_pdn_connect -grid core -layers {M1 M3}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M3 M5}

# Memories: their supply pins are M4 bars, reached from the M5 straps above
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# The PE2 and PE3 context memories are mirrored, so their pin edge falls
# under an M5 strap, whose vias then land between the pins
clear_pin_edge_vias M4 $m4_spacing

# The deck counts M2 that ends 5 nm past a V1 as no end cap, and then wants
# 30 nm between the corners of two V1 cuts (V1.S.3), which the router does
# not know. A 6 nm cap puts a pin's V1 beside the grid under the 27 nm rule.
cap_supply_vias V1 0.006

# The grid also makes pins of the M1 rail ends that touch the east edge.
# The top joins the cluster on M5 alone, so the supply pins keep only
# their M5 shapes.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set layer [[ord::get_db_tech] findLayer M5]
  foreach strap $straps {
    odb::dbBox_create $bpin $layer {*}$strap
  }
  $bpin setPlacementStatus FIRM
  puts "pdn: $name has [llength $straps] M5 pins"
}

save_stage pdn
