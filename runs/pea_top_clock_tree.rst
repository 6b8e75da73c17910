Scan chains and clock tree of the top
=====================================

These runs take the placed top through scan stitching and the clock tree.
All of them time setup at the slow corner and hold at the fast corner with
the functional constraints, on wires estimated from the placement, in the
session that built the tree. The cluster's views are those that the
cluster flow wrote from its routed block (LEF, Liberty at both corners,
SPEF and netlist of the same run), except in run 1.

Scan chains
-----------

The stitch keeps each clock's flops on chains of their own. The 11,690
``core_clk`` flops of the top take chains 20 to 30, by bands of equal flop
count from south to north in each stretch of the spine under a cluster, so
that every chain runs once from its west port to its east port. The 301
``cfg_clk`` flops take chain 31. The eight flops of the four reset
synchronizers are no scan flops and are on no chain. Since no chain mixes
clocks, the top needs no lockup latch. Chains 0 to 19 pass from cluster to
cluster as the RTL wires them, and their hops are link hops whose hold
margin the receiving cluster keeps.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Wire (um)
   * - 20 to 30
     - ``core_clk``
     - 1,060 to 1,065
     - 1,551 to 1,706
   * - 31
     - ``cfg_clk``
     - 301
     - 1,189

Chain 31 ends at the register slave in the west end, 739 um from its
port. With the repair's buffers its last hop missed the 500 ps that the
functional constraints give the idle port, by 62 ps before the tree and
165 ps after it::

    u_axil_slave.pop_strobe/QN   210.97  912.47   (cfg_clk, late)
    ... 13 x BUFx6f_ASAP7_75t_SL ...
    scan_out[31] (out)                  1355.40
    slack (VIOLATED)                    -165.33

The hop now starts at an SDFHx4 SLVT flop and runs on ten SLVT BUFx12f
repeaters of its own, 80 um apart, routed on M6 and M7. A latch on
``core_clk`` beside the port was tried first (run 4). It gains nothing,
since the timer lets the bit through the open latch within the same
cycle::

    scan_lockup_31/D (positive level-sensitive latch clocked by core_clk)
    time borrowed from endpoint   605.56
    slack (VIOLATED)             -196.12

The reset of the east synchronizer crossed the spine on the repair's
buffers at about 0.9 ps/um and missed its one-period bound by 182 ps after
the tree. It now has eleven repeaters of the same kind from the pin, laid
in the placement stage, and reaches the synchronizer's clear in 450 ps.

Clock tree
----------

``core_clk`` runs from the west pin to the middle of the spine, then
through a binary trunk to a node under each cluster (12 buffers and
778 um of wire to each node). A node drives its cluster's pin through one RVT
buffer, and the top's registers of its stretch through a delay line of
RVT BUFx4 and a tree that the tree builder makes on the line's net alone.
The lines are trimmed until each leaf's registers stand at their
cluster's pin plus the cluster's insertion, which its view gives as
250.3 ps at the slow corner and 136.2 ps at the fast one (midway between
the view's earliest and latest register, at a slew of 0). ``cfg_clk`` runs
through the same buffers at the same places as ``core_clk``'s way to
cluster 0, a row lower, and its own delay line is trimmed to the 20
``core_clk`` registers that exchange data with ``cfg_clk`` registers.

With RVT trunk buffers the clusters' pins were at 572 ps at the slow
corner, so the top's registers would have stood at 820 ps. SLVT buffers
took the pins to 397 ps. With the registers grouped into leaves by their
own place, the egress FIFO, whose cells span three clusters, hung on three
trees, and its paths lost their common clock path (run 2). Each unit now
hangs on the leaf nearest to its middle.

The clock after repair, at the end of the stage (``reports/cts/clock.txt``)::

    corner slow
    core_clk: clusters' pins 395.7 to 397.2 ps, top registers 643.3 to 678.7, mean 661.1; skew with the clusters' registers 35.4
    cfg_clk: 305 registers 633.1 to 636.1 ps, mean 633.9; the 20 core_clk registers they exchange data with, mean 646.9; offset -13.1
    corner fast
    core_clk: clusters' pins 267.1 to 268.4 ps, top registers 397.0 to 418.5, mean 407.3; skew with the clusters' registers 21.4
    cfg_clk: 305 registers 393.9 to 395.7 ps, mean 394.9; the 20 core_clk registers they exchange data with, mean 401.0; offset -6.1

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold buffers
   * - 1
     - the cluster's placed views, RVT trunk
     - -163.56
     - -16,948
     - 4,953
   * - 2
     - routed cluster views, SLVT trunk, leaves by place
     - -165.33
     - -2,900
     - 4,617
   * - 3
     - leaves by unit
     - -155.53
     - -1,801
     - 3,260
   * - 4
     - own repeaters and a latch on chain 31
     - -196.12
     - -11,579
     - 3,288
   * - 5
     - no latch, the east reset on its own repeaters, hold margin 0
     - -104.24
     - -791
     - 3,193
   * - 6
     - SDFHx4 SLVT at the end of chain 31
     - -30.79
     - -39.6
     - 3,269

In run 1 the cluster's views came from its placed stage, with an ideal
clock and no insertion, so the delay lines could not come down to the
clusters' pins and every tap-to-cluster path lost the top's tree. Its 4,953
hold buffers are that run's, not a figure of the design. Runs 2 to 5
stopped short because the repair takes a target that the worst end misses
by over a tenth of the period as out of reach and takes few steps.

The two ends that miss in run 6 are idle scan ports of the functional
mode, ``u_cluster0/scan_in[18]`` (-15.3 ps in a fresh session) and
``scan_out[31]`` (-15.2 ps). Both close on the routed wires. Hold is met
with 3,269 hold buffers, most of them on the spine's pipeline between
taps, whose registers hang on different leaves: the two clock paths share
only the trunk above the nodes, and 5% of derate each way on about 250 ps
at the fast corner asks for about 25 ps of data delay beyond the hold
time.

Not checked
-----------

The shift mode was not timed. The chains were traced in the stitch stage
(every scan flop on one chain, each chain on one clock from its input to
its output port) but not simulated.
