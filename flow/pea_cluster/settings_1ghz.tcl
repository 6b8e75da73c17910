# Cluster layout settings of the 1 GHz grade, over those of settings.tcl

# Power grid. The M5 strap pairs move 3.264 um (68 M5 tracks) east of
# the 900 MHz grid. The pair that stood 0.11 um inside the pin edge of the
# mirrored context memories (x = 71.511 um) then stands 2.0 um inside it,
# so its supply vias on the memories' M4 bars keep the M4 spacing from the
# signal pins, and no pair lies within 0.15 um of any memory's pin edge or
# across any memory's edge. Each bay beside the context memories gets
# pairs whose straps both lie over its rows, the outer one 0.14 um inside
# their ends; a pair whose VDD strap stood on the ends of the rows reached
# a third of them (runs/grade_1ghz_grid.rst).
set m5_strap_offset 4.464

# No offset of the pitch puts a pair near the pin-facing edge of both bays,
# 51.9 um apart, and with the pair 2.1 um from the east bay's edge the
# memory clock buffers there dropped VDD by 1.09%. One more VDD strap
# stands 0.04 um inside that bay's rows.
set m5_edge_strap_offset 72.624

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

# B0 ECO. On the grade's cluster the leaf that clocks the new
# write_allowed_s2 flop of PE0 came 36 ps after the flag's leaf, and the
# new path missed hold at FF by 0.07 ps, so a delay buffer stands ahead of
# each new flop (runs/grade_1ghz_b0.rst).
set b0_hold_buffer BUFx2_ASAP7_75t_R

# Memory clock buffers. Beside the tree buffer one level above the leaves,
# the six of PE0 and PE1 stood together 1.9 um from the nearest ground
# strap, and VDD dropped 1.07% there. Each now stands in front of its own
# memory's pin, on the first ground strap towards the logic, fed from the
# nearest leaf's net: the worst drop fell to 0.32%, for about 200 more
# hold buffers (runs/grade_1ghz_grid.rst).
set memory_clock_levels_up 0
