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
# The sign-off solver draws each cluster's current into every M5 pin at the
# pin's middle (y = 34.56 + 100.44 / 2 = 84.78). The VDD strap of the M6 pair
# there (84.828) covers that line and the VSS strap (84.444) does not, so a
# second VSS strap runs just above the VDD one, as close as the grid
# generator puts a strap of the other net. Its pitch is the die height, for
# one strap. M7 straps of the clusters' own grid stand over the pin pairs.
# M8 and M9 carry power only.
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
set m6_strap_offset 2.364
set m6_centre_strap_width 0.288
set m6_centre_strap_offset 85.3
set m6_centre_strap_pitch 135.0
set m7_strap_width 0.544
set m7_strap_spacing 0.192
set m7_strap_pitch 5.4
set m7_strap_offset 2.0
set m7_cut_pitch 0.078
set cluster_m7_strap_width 0.544
set cluster_m7_strap_spacing 0.192
set cluster_m7_strap_pitch 5.4
set cluster_m7_strap_offset 1.024
set m8_strap_width 1.6
set m8_strap_spacing 1.0
set m8_strap_pitch 5.2
set m8_strap_offset 3.52
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set m9_strap_pitch 5.2
set m9_strap_offset 4.0
set m9_cut_pitch 0.114

# Bumps: VDD and VSS alternate on a 33.84 x 40 um grid, three columns to a
# cluster pitch. Sign-off takes points every 4 um along the M9 straps under
# each 16 um pad (flow/pea_top/bump_sources.py).
set bump_pitch_x 33.84
set bump_pitch_y 40.0
set bump_origin_x 18.414
set bump_origin_y 8.02
set bump_pad_size 16.0
set bump_point_pitch 4.0

# Placement: guides for the taps and the reset synchronizers
set place_density 0.60
set tap_band_height 14.0
set reset_guide_size 6.0

# Wires across the spine that set a bound get SLVT repeaters of their own
# every 80 um on M6 and M7, about 0.4 ps/um at the slow corner against the
# 0.9 ps/um of the repair's buffers: the reset of the east synchronizer,
# and a scan chain whose last hop is over 200 um long
set long_wire_buffer BUFx12f_ASAP7_75t_SL
set long_wire_spacing 80.0
set long_wire_layers M6-M7
set long_wire_resets {core_rst_n u_east_reset_sync}

# Clock tree. The trunk has a repeater at least every 100 um, in SLVT,
# which took 170 ps off the way to the clusters at the slow corner. It
# routes on M6 and M7, since on M4 its routes came out 40 ps slower than
# those of its copy for cfg_clk. The stubs and delay lines are RVT like the
# cluster's own tree, so that the two sides of each leaf track over the
# corners. The lines start at about the length that the cluster's
# insertion asks for and are trimmed once the trees under them stand.
set root_x 1.0
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_segment 100.0
set trunk_layers M6-M7
set stub_buffer BUFx4_ASAP7_75t_R
set stub_depth 1.5
set delay_buffer BUFx4_ASAP7_75t_R
set delay_initial 8
set delay_pitch 1.0
set delay_offset 2.16
set delay_rounds 4
set cfg_trunk_offset 2.16
set cts_cluster_size 24
set cts_max_skew 30
set cts_buffer_distance 40

# Hold repair adds no margin: the timing already takes what switching
# neighbours cost a hold check, and a margin of 10 ps was paid twice
set hold_margin 0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set filler_cells {FILLER*}

# Scan: the reset synchronizers stay plain flops
set scan_exceptions {u_*reset_sync.*}

# Top chains by clock, first and last chain of each. A chain through the
# clusters is eight cluster chains of at most 136 flops, and the top's own
# chains are held to that length.
set scan_chains {core_clk {20 30} cfg_clk {31 31}}
set scan_chain_max_flops 1088
set scan_region_master pea_cluster
set long_hop_length 200
set long_hop_flop SDFHx4_ASAP7_75t_SL
