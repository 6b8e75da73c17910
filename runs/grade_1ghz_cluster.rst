The 1 GHz grade: cluster layout
===============================

The grade's cluster is laid out by the same flow as at 900 MHz, from its
own constraints (``GRADE=1ghz``). Three settings differ, each for a reason
that a run below showed: the M5 straps stand 0.288 um further west
(runs/grade_1ghz_grid.rst), the clock tree is built from SLVT buffers, and
the stacked memories stand 3.24 um apart instead of 2.16 um.

Clock tree in SLVT
------------------

The starting point (runs/grade_1ghz_start.rst) showed that the top's port
paths miss because of the length of the clock tree that the top balances
to. The first layout of the grade (RVT tree, as at 900 MHz) ended the
clock tree stage with hold at FF still 71.6 ps short after 2,040 hold
buffers. With the tree's cells taken from SLVT buffers (``cts_buffer_list``,
and the memory and branch buffers likewise):

.. list-table:: Cluster clock tree, register insertion (mean, skew)
   :header-rows: 1

   * - Tree
     - SS
     - FF
     - Hold buffers at the tree stage
   * - RVT, 1.0 at 900 MHz (clean run at 7ee7f95)
     - 298.9 ps, 29.8 ps
     -
     - 2,119 and 44 more
   * - RVT, grade, first layout
     - 281.3 ps, 26.8 ps
     -
     - 2,051, hold still -71.6 ps
   * - SLVT, grade, final layout
     - 201.2 ps, 19.5 ps
     - 120.0 ps, 20.5 ps
     - 2,139, hold +1.9 ps

Memory gap
----------

Every layout of the grade with the 2.16 um gap stopped at global
routing, 14 to 56 gcell edges short of tracks, where the 1.0 cluster had
ended its first route with none. The overflow stood at the edges of the
west context memory column (x = 38.2 to 38.8 um) and in the strip below
it, where wires cross between the west bays and the centre column. To find
the cause, the grid and the timing estimate were each put back in turn,
from the same synthesized netlist:

.. list-table:: First global route of the grade's cluster
   :header-rows: 1

   * - Layout
     - Edges short
     - Where
   * - RVT tree, grid moved, gap 2.16 um
     - 16
     - column edge and strip below it
   * - SLVT tree, grid moved, gap 2.16 um
     - 14
     - column edge
   * - SLVT tree, 1.0 grid (offset 1.2 um), gap 2.16 um
     - 56
     - strip below the west column
   * - SLVT tree, grid offset 0.96 um, gap 2.16 um
     - 28
     - column edge and strip
   * - SLVT tree, grid moved, timing estimate without the coupling and stack factors
     - 14
     - column edge
   * - SLVT tree, grid moved, gap 2.70 um
     - 39
     - column edges, inside both columns
   * - SLVT tree, grid moved, gap 3.24 um
     - none
     -

So neither the grid nor the timing estimate decides it. The grade's
placement, timed at 1,000 ps, draws the west bays' logic closer to the
centre column, and the wires across the context memory columns need more
room than the 2.16 um gap gives. A gap of 3.24 um (twelve rows) routed with
no edge short. The lower memories of each column then stand 1.08 um lower,
so the strip below them loses four rows. The 2.70 um gap was worse than
2.16 um, so the result depends on more than the gap alone, and the 3.24 um
gap has one passing layout behind it, not a margin.

The final layout
----------------

``make final gds abstract BLOCK=pea_cluster GRADE=1ghz THREADS=4``

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ps)
     - Hold at FF (ps)
     - Design area, cells and memories (um2)
   * - place
     - +35.6
     - not judged
     - 6,650
   * - cts
     - +0.5
     - +1.9
     - 6,841
   * - global route (after repair)
     - -431.4
     - -0.2
     - 6,901
   * - route
     - +23.4
     - +9.6
     - 6,933
   * - final (extracted)
     - +21.8
     - +10.1
     - 6,933

Slacks are the flow's own, which reads setup about 70 ps worse than the
sign-off command on the same layout at 900 MHz. The routed cluster has
18,651 cells (1.0: 19,361), 7.32% of them SLVT (1.0: 4.25%), no routing
violation and no wiring fault.
