# Top layout settings of the 1 GHz grade, over those of settings.tcl

# The M7 straps over the clusters' pin pairs follow the cluster's M5 straps,
# which the grade moves 3.264 um east
set cluster_m7_strap_offset 4.288

# Clock tree. The cluster's tree is SLVT in this grade, so the stubs, the
# delay lines and the leaf trees of the top's registers are too, and the
# two sides of each leaf still track over the corners. With the shorter
# insertion the lines start shorter.
set stub_buffer BUFx4_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_initial 6
set cts_buffer_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
