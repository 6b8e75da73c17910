The 1 GHz grade: top layout
===========================

The starting point (runs/grade_1ghz_start.rst) put every miss of the 1.0
top at 1,000 ps on its port paths, where the 5% derate on a clock tree of
about 620 ps at SS and the hold buffers that the same derate asks for at
FF used up the cycle. The grade's top is laid out by the same flow with
the grade's constraints and three changes: the stubs, delay lines and
leaf trees of the top's registers are SLVT like the cluster's tree, the
M7 straps over the cluster pins follow the cluster's grid, and the layout
steps time by the cells' tables on the extracted wires, as the sign-off
command does, instead of with the layout tool's coupling and stack
factors.

Clock tree
----------

With the cluster's SLVT tree (201 ps at SS against 299 ps) and SLVT
leaves, the top's registers are clocked at 508 to 521 ps on average at SS
(1.0: 616 ps), and at 348 ps at FF (1.0: 375 ps). The derate on the
unshared clock of a port path is about a fifth smaller.

Timing factors
--------------

The first two tops of the grade were laid out with the factors that the
900 MHz flow uses. The sign-off command's slack check then missed by a
little on the first and by more on the second, always on port paths, and
each had more hold buffers than 1.0:

::

    fail setup/func/SS: -0.050779 ns (at least 0), m_axis_tready to u_egress_fifo.m_axis_tdata[45]$_DFFE_PP_/D;
         12 of 25474 endpoints miss, by 0.1549 ns in all

The worst path carried seven hold buffers, 250 ps of its 420 ps. With the
factors the steps read hold at FF worse than the sign-off command does
(early edges hastened by switching neighbours), so the repair padded
paths whose clocks part early: input ports, the ``cfg_clk`` crossing and
cluster to tap. The flow's own final setup slack was also 35 to 60 ps
worse than sign-off's. Laid out with the factors off (tools/layout_hook_pea_top_1ghz.tcl), the same top met setup
and hold at sign-off with less than a third of the hold buffers.

.. list-table:: Grade tops, sign-off slack check and hold buffers
   :header-rows: 1

   * - Top
     - Flow final setup (ps)
     - Sign-off setup at SS (ps)
     - Sign-off hold at FF (ps)
     - Hold buffers
   * - 1.0 top, timed at 1,000 ps
     -
     - -23.4 (29 ends)
     - +10.1
     - 5,439
   * - grade, cluster grid at 0.912 um, factors on
     - -63.6
     - -1.9 (2 ends)
     - not read
     - 6,265
   * - grade, cluster grid at 4.608 um, factors on
     - -85.6
     - -50.8 (12 ends)
     - not read
     - 5,120
   * - grade, cluster grid at 4.608 um, factors off
     - +43.1
     - +29.5
     - +10.1
     - 1,814
   * - grade, cluster grid at 4.464 um with the edge strap, factors off
     - +57.1
     - pass (the first make signoff)
     - pass
     - 1,994

Hold buffers are counted from each top's routed netlist by
``flow/hold_buffers.py``, which classes each by the sources and sinks of
the paths through it:

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - 1.0 top
     - grade, factors on (4.608 um)
     - grade, factors off (4.608 um)
     - grade, first make signoff
     - grade, clean run at 80eaeb1
   * - input port to register
     - 1,395
     - 1,303
     - 274
     - 262
     - 1,119
   * - register to output port
     - 284
     - 142
     - 96
     - 154
     - 136
   * - ``cfg_clk`` and ``core_clk`` crossing
     - 805
     - 976
     - 686
     - 648
     - 651
   * - cluster to tap
     - 68
     - 770
     - 283
     - 409
     - 394
   * - tap to neighbouring tap
     - 562
     - 376
     - 63
     - 127
     - 80
   * - tap to tap, same stretch
     - 194
     - 37
     - 21
     - 43
     - 39
   * - top control
     - 2,131
     - 1,516
     - 391
     - 351
     - 322
   * - total
     - 5,439
     - 5,120
     - 1,814
     - 1,994
     - 2,741

The shorter tree alone did not cut the hold buffers: with the factors on,
the grade's tops had about as many as 1.0, and more from the clusters to
the taps, where the cluster's faster clock-to-output meets tap registers
balanced to the cluster's insertion. The factors were the larger part.
The crossing keeps most of its buffers, since ``cfg_clk`` and
``core_clk`` come from different ports and share no clock cell.

The clean run at 80eaeb1 has the top grid of run record "The grade top's
static drop at the cluster pins" and the clusters with each memory clock
buffer in front of its memory. Its top holds 2,741 hold buffers, half of
1.0's, but 857 more on the input ports than the first make signoff. Why
the input ports gained them was not traced.

Not done: the 900 MHz top keeps the factors, and was not laid out again
without them.
