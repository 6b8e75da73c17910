# Cluster layout settings of the 1 GHz grade, over those of settings.tcl

# Power grid. The M5 strap pairs move 0.288 um (six M5 tracks) west, so
# that the pair that stood 0.11 um inside the pin edge of the mirrored
# context memories (x = 71.511 um) stands 0.15 um further in, and the
# supply vias that it lands on the memories' M4 bars keep the M4 spacing
# from the signal pins. No memory pin edge comes within 0.3 um of a strap
# (runs/grade_1ghz_grid.rst), so the keep-out of the vias at the pin edge
# removes none.
set m5_strap_offset 0.912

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
