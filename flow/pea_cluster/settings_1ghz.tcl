# Cluster layout settings of the 1 GHz grade, over those of settings.tcl

# Power grid. The M5 strap pairs move 3.408 um (71 M5 tracks) east of
# the 900 MHz grid. The pair that stood 0.11 um inside the pin edge of the
# mirrored context memories (x = 71.511 um) then stands 1.85 um inside it,
# so its supply vias on the memories' M4 bars keep the M4 spacing from the
# signal pins, and no pair lies within 0.3 um of any memory's pin edge or
# across any memory's edge. Each bay beside the context memories gets a
# pair within 0.6 um of its edges, where the grade's SLVT clock leaves
# dropped 1.1% with the bays' outer 4.8 um bare (runs/grade_1ghz_grid.rst).
set m5_strap_offset 4.608

# Floorplan. Timed at 1,000 ps, placement leaves more wires crossing the
# context memory columns than at 900 MHz, and with the 2.16 um gap between
# stacked memories global routing ended 14 to 16 edges short, at the
# columns' edges and in the strip below them (runs/grade_1ghz_cluster.rst).
# A gap of 3.24 um (twelve rows) took the crossing without overflow.
set stack_gap 3.24

# Clock tree in SLVT. The 900 MHz tree of RVT buffers reaches the registers
# at about 280 ps at the slow corner; the top balances its own registers to
# that, and the 5% derate on the unshared part of the whole insertion costs
# the top's port paths setup and fills them with hold buffers
# (runs/grade_1ghz_start.rst). The memory and branch buffers follow.
set cts_buffer_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_branch_buffer BUFx4_ASAP7_75t_SL
set cts_memory_buffer BUFx6f_ASAP7_75t_SL
