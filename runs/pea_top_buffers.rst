Hold and repair buffers of the top
==================================

The routed top at commit 92c6b97 held 62,490 cells of its own against
37,571 from synthesis. Among them were 6,373 hold buffers, 17,604 buffers
of the design and timing repairs (``load_slew``, ``rebuffer``,
``max_length``, ``wire`` and ``remap`` cells), 754 clock tree cells and
279 port buffers, while the repairs took out some of synthesis's own
buffers. Counts below leave out taps and fill. Slacks are setup at SS and
hold at FF, from the final stage's reports on extracted parasitics.

.. list-table:: Cells of the top by stage, before the changes
   :header-rows: 1

   * - Stage
     - Cells
     - Hold
     - ``load_slew``
     - ``rebuffer``
     - Other repair
   * - synthesis
     - 37,571
     -
     -
     -
     -
   * - placement
     - 44,610
     - 0
     - 996
     - 5,463
     - 384
   * - clock tree
     - 49,328
     - 4,122
     - 1,024
     - 5,232
     - 432
   * - global route
     - 62,388
     - 6,306
     - 11,955
     - 5,169
     - 445
   * - detailed route
     - 62,490
     - 6,373
     - 11,955
     - 5,170
     - 479

Hold buffers
------------

Each hold buffer was classed by the worst hold path through it at FF on
the routed top, and the paths were taken apart at the last clock cell that
launch and capture share. Where the two clocks come from different ports
or the launch is an input port, they share nothing and the timer gives no
credit for a common path.

.. list-table:: Hold buffers by the worst path through them, routed top
   :header-rows: 1

   * - Class
     - Buffers before
     - Endpoints before
     - Buffers after
     - Endpoints after
   * - input port to register
     - 1,738
     - 265
     - 1,032
     - 246
   * - top control (AXI slave, sequencer, slot counter, FIFOs)
     - 1,402
     - 744
     - 3,669
     - 1,254
   * - tap to neighbouring tap
     - 968
     - 546
     - 721
     - 393
   * - ``cfg_clk`` and ``core_clk`` crossing
     - 870
     - 164
     - 854
     - 191
   * - cluster to tap
     - 735
     - 278
     - 585
     - 270
   * - register to output port
     - 512
     - 152
     - 178
     - 117
   * - tap to tap, same stretch
     - 148
     - 130
     - 45
     - 29
   * - tap to cluster
     - 0
     - 0
     - 0
     - 0

No hold buffer serves a path from a tap into its cluster. The tap
registers stand at the cluster's pin plus its insertion, so the hold that
the cluster's view asks at its inputs is met by the late launch alone.

These counts overstate how many buffers each class needs. On the routed
top before the changes, 3,019 of the 6,373 buffers sat on paths whose
slack was larger than the delay of their hold buffers, 2,135 of them from
the clock tree stage. A buffer on a net that feeds several registers is
also counted with the branch whose path through it is worst, not with the
branch that needed it. The egress FIFO shows this most. After the changes,
most of the 3,669 buffers counted as top control stand on its storage and
output registers, while before hold repair 178 of its endpoints missed,
128 of them the output registers behind the stream's ready input.

The need itself is clearer on the new flow, which repairs no hold before
the global route. There, on the routes and before any hold buffer, 1,047
endpoints missed hold at FF. The table splits the average miss into its
parts. The derate is the 5% OCV on the clock paths that launch and capture
do not share, and the data path derate is mostly the cluster's own
clock-to-output arc, which is a cell arc of its view and takes the early
derate as a whole.

.. list-table:: Hold misses on the routes before repair, averages in ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Miss
     - Last shared clock cell
     - Unshared launch, capture
     - OCV on unshared clock
     - Nominal skew
     - Uncertainty and hold
     - Data path (derated)
   * - input port to register
     - 570
     - 35.3
     - none (port)
     - 134, 162
     - 42.3
     - 20.2
     - 14.5
     - 41.7
   * - cluster to tap
     - 200
     - 14.0
     - the leaf node under the cluster
     - 23, 200
     - 10.7
     - 165.7
     - 17.6
     - 180.0, of which 174.1 the cluster's clock-to-output (9.2 of derate)
   * - ``cfg_clk`` and ``core_clk`` crossing
     - 182
     - 22.5
     - none (two ports)
     - 398, 461
     - 42.9
     - 20.5
     - 16.1
     - 56.9
   * - tap to tap
     - 48
     - 12.3
     - trunk node, mostly the spine's middle (27)
     - 235, 283
     - 25.8
     - 23.0
     - 14.4
     - 51.0
   * - top control and the rest
     - 47
     - 4.6 to 15.5
     - trunk nodes and leaf trees
     - 102 to 203, 131 to 243
     - 11.6 to 22.2
     - 11.5 to 17.3
     - 16
     - 40

So the derate is the largest part wherever the clock paths part early.
Input ports count from the mean register arrival with a minimum delay of
0, and the 5% derate then falls on the whole tree of about 400 ps at FF
on both sides. The ``cfg_clk`` registers are clocked from their own port,
so their paths to and from ``core_clk`` registers share no buffer either.
The 570 port endpoints are ingress data into the ingress FIFO (128), the
stream ready into the egress FIFO's output registers (128) and AXI4-Lite
writes and reads. Between neighbouring taps the binary trunk parts at a
node of the trunk, for clusters 3 and 4 at the middle of the spine, six
trunk buffers above each leaf node, so about 26 ps of derate stands
against the path. Cluster to tap paths part at the leaf node. Their
capture runs through the delay line and the leaf tree that put the tap
registers at the cluster's internal arrival (200 ps unshared), and the
launch through the cluster's own tree inside its clock-to-output, so
derate and skew there come from the hardened cluster's insertion.

The flow also pads hold beyond zero. The layout tool pads endpoints that
meet hold narrowly, up to a share of the area. Before the changes that
took 1,712 buffers on the global routes and 67 on the extracted routes,
and it put the routed top at +9.98 ps of hold.

Repair buffers
--------------

.. list-table:: Repair buffers by what they mended, before the changes
   :header-rows: 1

   * - Stage
     - Buffers
     - Cause
   * - placement, timing-driven global placement
     - most of the 5,463 ``rebuffer``
     - slew, load and fanout repair inside the placer (+10% of cell area)
   * - placement, design repair
     - 1,293 in 1,206 nets
     - 8 slew violations, 530 long wires, 57 behind tie cells, and 1,547
       nets that the layout tool sharpens against crosstalk
   * - placement, setup repair
     - 515 in, 1,718 out
     - setup, ideal clocks
   * - scan stitching
     - 71
     - scan enable tree and scan inputs
   * - clock tree, setup repair
     - 36 in, 274 out
     - setup
   * - global route, design repair
     - 11,101 in 10,439 nets
     - crosstalk alone (11,063 nets), with no slew, capacitance or
       fanout violation found
   * - detailed route, design repair
     - 24
     - crosstalk, in three rounds of eight

Of the 10,944 ``load_slew`` buffers of the global route, 5,802 stand in the
tap bands under the clusters, 5,122 in the spine below them and 20 in the
channels between clusters, and 734 drive or are driven by a net with a
cluster pin. They follow the spine's nets wherever these run, not a few
long wires. Setup repair on the spine's long wires added few buffers at
any stage. The worst setup path of every run is the idle scan input
``scan_in[14]`` into ``u_cluster0``, a port path that the cluster's early
clock pin makes tight.

Fixes
-----

Two changes were kept, each judged through the full flow from its first
changed stage on this build's views of the cluster.

The layout tool's buffering against crosstalk is turned off for the top
(commit 2e04781, in the tools' layout hook of the top). It sharpened the
edges of nearly every net of the spine without any limit asking for it,
and the buffers cost setup. On the global routes, setup after the design
repair stood at -135 ps with these buffers and at -74 ps without them.
The hold buffers grew by about 3,000, since the spine's nets got faster.
The last hold repair on the global routes, from 46 endpoints at -11 ps to
+9.4 ps, added 4,471 of them.

Without that buffering, placement puts inverter pairs rather than buffers
on the reset of the east synchronizer, and the reset repeaters now find
its pins through them (commit 73017b8). That search stops where a pin
would take the reset inverted. With one inverter put by hand between the
port and the synchronizer on the scanned top, it stopped as it should::

    place: u_east_reset_sync.second$_DFF_PN0_ takes the reset inverted

Hold is no longer repaired in the clock tree stage (commit 489509a). The
global route trims the delay lines again on the routes, and in the runs
before and after this change five of the nine lines lost a buffer there
(about 16 ps at FF each). Hold buffers put in before that trim, on
placement estimates, were half surplus at the end. Hold is now repaired
on the routes, once the lines stand.

.. list-table:: Routed top before and after, extracted parasitics
   :header-rows: 1

   * - Run
     - Cells
     - Hold buffers
     - ``load_slew``
     - ``rebuffer``
     - Cell area (um2)
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - before (92c6b97)
     - 62,490
     - 6,373
     - 11,955
     - 5,170
     - 9,226
     - -32.5
     - -169.6
     - +9.98
   * - no crosstalk buffering
     - 51,711
     - 9,330
     - 370
     - 3,414
     - 8,366
     - -20.9
     - -50.6
     - +2.65
   * - and hold repair from the global route on
     - 49,414
     - 7,084
     - 376
     - 3,355
     - 8,198
     - -21.9
     - -55.7
     - +2.44

The last run routed with no violation and no wiring fault, and meets
every slew, capacitance and fanout limit, also with the test inputs
free. The clock on the global routes stands as before::

    corner slow
    core_clk: clusters' pins 395.5 to 399.3 ps, top registers 670.3 to 710.4, mean 688.4; skew with the clusters' registers 40.1
    cfg_clk: ... offset -13.4
    corner fast
    core_clk: clusters' pins 265.1 to 267.6 ps, top registers 408.5 to 438.2, mean 421.0; skew with the clusters' registers 29.7
    cfg_clk: ... offset -9.2

Flat timing of the array on that top and the cluster's routed views
passes at both corners::

    slow: setup WNS 68.7 ps, hold WNS 26.5 ps, core_clk skew 60.4 ps, cfg_clk offset +4.1 ps
    fast: setup WNS 291.9 ps, hold WNS 3.6 ps, core_clk skew 45.0 ps, cfg_clk offset +1.7 ps

The sign-off command's slack and electrical checks pass on it, with the
cluster's views (``signoff run signoff/pea_top.toml -j 4 --only
slack,electrical``)::

    PASS  electrical   13 of 13 items passed, 622 s
    PASS  slack        42 of 42 items passed, 624 s
    figures: period_ns=1.111 setup_slack_ns=0.035971 hold_slack_ns=0.002452

Hold at FF now ends at +2.4 ps in the flow and at sign-off and +3.6 ps
flat, where the tool's padding had put the top at about +10 ps before.
No path misses. Setup at sign-off is +36.0 ps.

Tried and dropped
-----------------

A clock latency of minus the cluster's insertion (277.6 ps at SS) on the
clusters' clock pins during global placement, so that the placer would
time paths to and from the clusters as the tree will clock them. The
placer's worst slack went from -562 to -142 ps, but it kept nearly as
many buffers (4,647 against 4,740), so the change was not carried through
the flow.

Not done
--------

* The hold need of input ports and of the clock crossing is set by a
  derate on about 400 ps of unshared tree on both sides. Only a shorter
  tree or a port budget with a positive minimum delay would lower it.
  Neither was tried, since the budgets are the specification's.
* A trunk that parts neighbouring clusters lower down (a spine with
  balanced taps in place of the binary trunk) would cut the 26 ps of
  derate between neighbouring taps, but only 48 endpoints miss there.
* The layout tool's hold padding and its placement of hold buffers per
  branch rather than at a shared driver account for most of the count
  (6,737 buffers for 1,072 endpoints on the routes). Most of the 3,669
  buffers counted as top control, on the egress FIFO's storage and output
  registers, were not traced to a miss of their own. The hold buffer
  cells of the kit (``HB*xp*``) stay barred with the other small cells.
* The six reset and block-input nets that the crosstalk buffering also
  covered lose it with the rest. No check of the project or of sign-off
  looks at crosstalk glitches.
* Only the slack and electrical checks of sign-off ran on the new top,
  not a whole run. Its figures moved (hold from +10.8 to +2.5 ps), so the
  next whole run needs ``--record``. The padding that kept hold near
  +10 ps is gone, and the hold margin is the one thing to watch when the
  top is rebuilt on the resized cluster. ``scan_in[14]`` into
  ``u_cluster0`` still misses setup by 21.9 ps in the flow (32.5 ps
  before), while sign-off passes it.
