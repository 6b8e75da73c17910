# Top power grid: M1 rails and M3, M5 straps along the rows, and an M6 to M9
# mesh over the whole top that drops onto the clusters' M5 straps

source $::env(FLOW_DIR)/common/setup.tcl
load_design $::env(BUILD_DIR)/floorplan.odb
load_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The M3 straps tie the rails together between the M5
# straps. M8 and M9 carry the supply along and across the top, and the
# bumps feed M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -pitch $m3_strap_pitch -offset $m3_strap_offset
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_centre_strap_width -pitch $m6_centre_strap_pitch \
  -offset $m6_centre_strap_offset -nets VSS
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
  -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M3}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m9_cut_pitch

# Clusters: their M5 straps are their supply pins, reached from the M6
# straps that cross them. The clusters' own M7 straps stand over each pin
# pair whatever the cluster's place, so the current leaves M6 at once.
define_pdn_grid -name clusters -macro -cells {pea_cluster} -voltage_domains CORE
add_pdn_stripe -grid clusters -layer M7 -width $cluster_m7_strap_width -spacing $cluster_m7_strap_spacing \
  -pitch $cluster_m7_strap_pitch -offset $cluster_m7_strap_offset
add_pdn_connect -grid clusters -layers {M5 M6}
add_pdn_connect -grid clusters -layers {M6 M7} -cut_pitch $m7_cut_pitch
add_pdn_connect -grid clusters -layers {M7 M8}

pdngen

# End caps on the rails' V1 arrays, as in the cluster: without them the deck
# wants 30 nm between the corners of a pin's V1 and the grid's (V1.S.3).
cap_supply_vias V1 0.006

save_stage pdn
