# Top layout settings, by stage

# Floorplan: one row of clusters along the north edge, the spine below it.
# The outline keeps the 6:1 of the channel that the array fills, and the
# cluster pitch is rounded to a grid on which the sites and the M3 and M5
# tracks of the top and of the cluster coincide.
set site asap7sc7p5t
set channel_width 8.0
set end_margin 5.0
set aspect_ratio 6.0
set spine_min_height 30.0
set cluster_grid_x 0.432
set cluster_grid_y 2.16

# Pins on the west and east edges only, on M4 tracks
set pin_layer M4
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_min_pitch 0.096
set pin_margin 2.0

# Rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid: M1 rails, M3 and M5 straps where the rows are, M6 to M9 over all.
# Cuts between M6 and M7 and between M8 and M9 keep the deck's via spacing.
set rail_width 0.018
set m3_strap_width 0.090
set m3_strap_pitch 5.4
set m3_strap_offset 2.7
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.2
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m6_strap_offset 1.0
set m7_strap_width 0.544
set m7_strap_spacing 0.192
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
set m7_cut_pitch 0.078
set m8_strap_width 1.6
set m8_strap_spacing 1.0
set m8_strap_pitch 20.0
set m8_strap_offset 4.0
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set m9_strap_pitch 20.0
set m9_strap_offset 4.0
set m9_cut_pitch 0.114

# Placement: guides for the taps and the reset synchronizers
set place_density 0.60
set tap_band_height 14.0
set reset_guide_size 6.0

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan: the reset synchronizers stay plain flops
set scan_exceptions {u_*reset_sync.*}
