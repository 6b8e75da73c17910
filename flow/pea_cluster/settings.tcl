# Cluster layout settings, by stage

# Floorplan: die and core are one, with no ring. At 9,399 um2 the die is
# sized for 53% of the core less the memories in the routed block.
set die_width 93.582
set die_height 100.44
set site asap7sc7p5t
set centre_width 16.0
set macro_halo 1.0

# Stacked memories stand apart so that horizontal wires can cross a memory
# column at mid height; at 1.2 um that crossing ran out of tracks.
set stack_gap 2.16

# Hold buffers go in front of the memory pins, about five an input, so a
# strip along each pin edge is kept at half density.
set pin_room_width 3.0
set pin_room_density 50

# Pins: side edges on M4, the south edge on M5
set side_pin_layer M4
set south_pin_layer M5
set side_pin_pitch 0.288
set side_pin_base 3.0
set south_pin_pitch 0.576
set south_pin_margin 4.0

# Rows and taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid: M1 rails, M3 and M5 straps, the M5 straps are the pins
set rail_width 0.018
set m3_strap_width 0.090
set m3_strap_pitch 5.4
set m3_strap_offset 2.7
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.2
# M4 spacing of the deck's rule M4.S.2, kept between supply vias and the
# memories' signal pins
set m4_spacing 0.040

# Placement. At 0.55 the foot of the centre column overflowed.
set place_density 0.47

# Room for the B0 change: about 150 cells at half density
set b0_room_width 5.4
set b0_room_height 5.4

# Scan chains. Twenty chains of about 131 flops make a top chain through
# the eight clusters about 1,050 flops long. The context memory columns
# divide the die into three regions, and each chain takes one band of flops
# in each, so that it crosses each column once.
set scan_chain_count 20
set scan_chain_max_flops 136
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_column_master fakeram_256x64

# Clock tree and hold. Without a bound on the distance between buffers the
# tree builder drove leaves 60 um away, which the timer read as 60 ps of
# skew the builder did not see.
set cts_cluster_size 24
set cts_max_skew 30
set cts_buffer_distance 40
set cts_branch_buffer BUFx4_ASAP7_75t_R
set cts_memory_buffer BUFx6f_ASAP7_75t_R
set memory_clock_strap_layer M5
set memory_clock_levels_up 1
set memory_clock_reach 50
set tree_buffer_strap_reach 2.7
set hold_margin 10

# Routing
set min_routing_layer M2
set max_routing_layer M5
set filler_cells {FILLER*}

# Targets held by flow/check_floorplan.tcl. The placed block is held to the
# growth measured from placement to the routed block, 2,357 to 2,707 um2 of
# cells and taps on the 95.742 x 102.6 um cluster (1.15). The 1.25 taken
# before any block was routed passed that placement at 53.2%, while it
# routed at 48.9%.
set utilization_target 53.0
set utilization_tolerance 3.0
set utilization_growth 1.15
set scan_exceptions {}
