Cluster memory clocks and hold buffers
======================================

Hold repair put about five buffers in front of every memory input, in the
half-density strips along the memory pin edges, where pin access is
already short. We split the hold requirement at a memory input into the
memory's own check and skew, and moved the memories' clock buffers up the
tree to remove the skew.

Both builds below are the cluster at 95.742 x 102.6 um on the same
placement, through the clock tree stage (``cts.odb``), with arrivals
from the flow's clock report and hold buffers counted in the database.
"Before" is the flow at the lock commit e6fa3b1, "after" the flow of the
commit that carries this record.

Where the hold requirement comes from
-------------------------------------

At the fast corner a memory input needs its data to stay stable for
the memory's own hold check, 50 ps in the typical-only view plus the 10%
derate that sign-off puts on that view, so 55 ps. On top of that come
the hold uncertainty (10 ps) and the flow's margin (10 ps). The launching
register's clock-to-output (about 20 ps at FF) and its wire pay for part
of it. What is left has to be delay in the path, and before the change the
memory clock pins came late as well:

.. list-table::
   :header-rows: 1

   * - Clock arrival (ps, mean of early and late)
     - Before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - Registers, range and mean
     - 282 to 306, 292
     - 282 to 315, 293
     - 146 to 173, 155
     - 146 to 179, 156
   * - PE memories (12 pins)
     - 301 to 313
     - 265 to 273
     - 157 to 167
     - 139 to 148
   * - Slot table
     - 333
     - 342
     - 185
     - 191

The PE memories were clocked 9 to 21 ps after the mean register at SS,
and 2 to 12 ps at FF. That part is skew: each memory clock pin had its own
buffer fed from the net that feeds the nearest leaf buffer, so it came one
buffer and a 25 fF pin after the flops of that leaf. The memory's own 55 ps
is not skew and stays.

Fix
---

``flow/common/cts.tcl`` now takes each memory's clock from one level
higher in the tree (``memory_clock_levels_up``): its buffer stands beside
the nearest tree buffer of that level with no other memory between it and
the pin (``memory_clock_reach`` 50 um), and shares that buffer's input
net. The net above gains one buffer input rather than a long wire, and the
memory buffer drives the wire to the pin. Two earlier tries were dropped.
Placing the buffer at the pin and feeding it from the level above put the
whole wire on the upper net and raised register skew from 24 to 52 ps. A
stronger buffer (BUFx12f) beside the tree buffer raised it to 42 ps. The
slot table keeps its leaf feed, because every tree buffer of the level
above lies across a context memory column from its pin, where the wire
alone cost 100 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold buffers in the block
     - 2,666
     - 2,000
   * - Hold buffers in the fan-in of the 914 memory inputs
     - 1,468
     - 936
   * - Hold buffers in the fan-in of scan inputs and register D pins
     - 251 and 1,024
     - 239 and 853
   * - Register skew at SS and FF (ps)
     - 23.7 and 27.2
     - 32.9 and 33.3

The PE memories are now clocked 20 to 28 ps before the mean register at
SS and 8 to 17 ps before it at FF, one tree level earlier than the leaves.
The memory inputs lost a third of their hold buffers. Register skew rose
by 9 ps, because the memory buffers' inputs load the nets one level up.
About 750 of the remaining hold buffers sit right behind input ports
(196 on ``ld_data``, 138 on ``le_in_data``, 136 on ``scan_in``), whose
minimum input delays follow the tree under the port budgets.

Cost
----

On the resized cluster (``cluster_outline_53.rst``) a PE's three memory
clock buffers stand within 1.5 um of the tree buffer whose feed they
share, and that spot gives the cluster's worst static drop, 1.129% on VDD
against the cluster's 1.0%. Before the change the buffers stood in front
of the memory pins on the ground straps, and the worst drop was 0.923% on
VSS. Three attempts to move them apart are in the outline's record; none
was adopted, and the drop stays open.

Not done
--------

Taking the clock two levels up was not tried. An earlier memory clock
takes setup time from the paths into the memories, and the load bus paths
from the ports to the memories are among the tightest setup paths of the
block. The setup and hold slack of the routed block with this change are
in the resized cluster's record.
