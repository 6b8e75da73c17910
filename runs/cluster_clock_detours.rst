Clock nets round a memory
=========================

The flat core_clk skew over both levels was 170.3 ps at SS against the
100 ps that the specification allows, and the cluster's own registers
spread over 135 ps of clock arrival once routed (288 to 423 ps at SS),
against 282 to 315 ps after the clock tree. The late registers were all
behind four leaf buffers of PE0, and the cluster's VDD drop (1.129%
against 1.0%) peaked beside the tree buffer that fed them.

Cause
-----

The tree buffer ``clkbuf_4_4__f__0336_`` stands at (19.9, 83.7) um, west
of PE0's context memory (x = 22.07 to 38.79 um, y = 58.42 um up to the
die's north edge). Four of its eight leaf buffers (``clkbuf_leaf_5``, 6,
8 and 12) stand east of that memory, in the centre channel at x = 40 to
41 um. The tree is built on estimated wires, which cross the memory. M4 is
closed over the memory and the cluster routes no higher than M5, so the
router took the net round the memory column through the south band: down
M5 at x = 9.4 um to y = 5.5 um, along M4 to x = 44 um and up M5 again,
about 200 um of wire for loads 25 um away. On the routed cluster the four
east leaves saw their input 87 ps after the driver's output, where the
others saw it within a few picoseconds::

    clock_detours: clknet_4_4__f__0336_ reaches clkbuf_leaf_6__0336_/A 86.7 ps after its driver

The repair after routing then built on the late arrival: hold buffers
went in front of the late registers. A first attempt moved the east
leaves after that repair (an ECO stage on the routed database): skew fell
to 75.5 ps, but setup fell to -183.7 ps and hold to -44.5 ps, on paths
whose hold buffers had been sized for the late clock. It was dropped.

Fix
---

The route stage now looks for such nets between detailed routing and the
repair (``flow/common/clock_detours.tcl``). A tree net counts as detoured
when its routed wire is at least twice its pins' bounding box and some
load sees its input more than 40 ps after the driver's output. The late
loads go to a twin of the driver, placed at their centre and fed from
the driver's own input net, and small buffers (BUFx2) go ahead of the twin
while its loads arrive more than half a stage before those that stayed on
the driver. The changed nets are routed incrementally before the repair.
On the cluster one net qualified, and one buffer stage of 34.4 ps brought
its loads from 40 ps early to 6 ps early.

A net that shares its name with an instance cannot stand in a Verilog
netlist, and the first build with the delay stage named its link net as
its buffer: sign-off's netlist readers refused the routed netlist, and
its parasitics check and the flat timing found that net partly
extracted. The link net now takes the tree net's name with a suffix. With
only that net renamed in the same DEF, sign-off's parasitics check passes.

Results
-------

Figures at SS from the route stage's clock report, from sign-off on the
routed cluster and from ``make flat-timing`` on a top laid out around it.
The last row's build differs from the clean run's only in that net's
name.

.. list-table::
   :header-rows: 1

   * - Build
     - Registers at SS (ps)
     - Cluster skew (ps)
     - Flat skew SS / FF (ps)
     - VDD / VSS drop (%)
     - Sign-off
   * - Clean run, commit 0e7233d
     - 288 to 423
     - 135.4
     - 170.3 / 136.9
     - 1.129 / 0.756
     - OPEN (ir)
   * - Twin alone (commit 797abed)
     - 247 to 323
     - 76.1
     - 79.6 / 62.6
     - 0.75 / 0.53
     - FAIL (electrical: two repair buffers over the slew limit)
   * - Twin with a delay stage (commit 39d6a7e)
     - 278 to 323
     - 45.2
     - not timed (partial parasitics)
     - not run
     - FAIL (the net named as its buffer); setup +65.5 ps, hold +14.5 ps, electrical passes

The twin alone already brought the cluster's VDD drop under its limit:
the tree buffer no longer drives 200 um of wire, and the hot spot beside
it is gone. Its routed build left two repair buffers over the slew limit
(``rebuffer272/A`` at 467 ps, ``load_slew2133/A`` at 384 ps, both behind
long nets round a memory column), which the route stage's second repair
round did not take. The build with the delay stage had none. Which build the route stage gives is fixed
by the thread count, and the clean run's figures are in the run record
"Whole sign-off from a clean clone".

Not checked
-----------

Only one net on the cluster qualified, so the search was not tried on a
design with several. The 40 ps limit and the factor of two on the wire
were set from this one net. The delay stages are sized from the timer's
arrivals before the changed nets are routed.
