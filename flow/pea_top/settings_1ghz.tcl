# Top layout settings of the 1 GHz grade, over those of settings.tcl

# Power grid at the cluster pins. The grade's clusters draw 11% more, and
# the sign-off solver draws that current into each M5 pin at its middle, so
# the path from there to M8 sets the drop. The M7 straps over each pin pair
# stand 0.072 um apart, which puts each pin wholly under its own strap (the
# grade's pins lie 3.264 um east of 900 MHz's). The second VSS strap of M6 is
# as wide as M6 goes, for longer V5 bars, and the M8 pair moves 0.32 um down
# so that the gap between its straps falls between the VDD strap of M6 and
# that second VSS strap.
set cluster_m7_strap_spacing 0.072
set cluster_m7_strap_offset 4.312
set m6_centre_strap_width 0.544
set m6_centre_strap_offset 85.428
set m8_strap_offset 3.2

# Clock tree. The cluster's tree is SLVT in this grade, so the stubs, the
# delay lines and the leaf trees of the top's registers are too, and the
# two sides of each leaf still track over the corners. With the shorter
# insertion the lines start shorter.
set stub_buffer BUFx4_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_initial 6
set cts_buffer_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
