Cluster sign-off: scan enable, input buffers and V1 spacing
===========================================================

Three of the failures of the first whole sign-off run (see "Cluster
sign-off, first whole run") were the flow's own: the slew of the
``scan_en`` tree, the inputs without a buffer, and fifteen V1 corner
spacing markers. This run fixes all three in the flow, rebuilds the cluster
from the floorplan to the final database, its GDS and its views on 4
threads, and runs sign-off on the result::

    signoff run signoff/pea_cluster.toml --only electrical,drc,slack,routing,structure \
      --out build/signoff/pea_cluster.fixes -j 4

.. list-table::
   :header-rows: 1

   * - Item
     - First whole run
     - This run
   * - ``slew/func/SS``, ``slew/shift/SS``
     - 42 pins over, worst ``pe[2].u_pe.op_s3[1]$_DFF_P_/SE`` 0.4803 ns
     - 0 pins over, worst ``hold3167/Y`` 0.2897 ns
   * - ``slew/func/TT``, ``slew/shift/TT``
     - 3 pins over, worst 0.3374 ns
     - 0 pins over, worst 0.2035 ns
   * - ``port_buffers``
     - 42 ports meet logic with no buffer
     - 0 ports
   * - ``rule/V1.S.3``
     - 15 markers in the 36 windows checked
     - none
   * - Setup, hold (sign-off's extraction)
     - +76.0 ps at SS, +14.1 ps at FF
     - +63.4 ps at SS, +13.5 ps at FF
   * - Routing, structure
     - pass, latch failed
     - pass, pass

Electrical and drc still print ``FAIL``, because ``signoff/pending`` keeps
its rows for them and sign-off asks for a row under which nothing fails to
be removed::

    fail pending/*: nothing fails under the pending row pea_cluster:electrical: remove the row
    fail pending/rule/V1.S.3: nothing fails under the pending row pea_cluster:drc:rule/V1.S.3: remove the row

Both rows must go. Structure passed because the lockup latches are now
listed under ``[[allow]]``.

Causes and fixes
----------------

**Scan enable.** The functional constraints hold ``scan_en`` at 0. A net
held constant gets no wire estimate in the layout tool, so no repair ever
looked at the tree that reaches the 2,611 scan enables, and the flow's own
limit reports left the net out. Sign-off times slew regardless of case
analysis. With the case analysis lifted on the first run's routed block, the flow
read 0.51 ns at ``pe[2].u_pe.op_s3[1]$_DFF_P_/SE``, where one inverter drove
a 43 um net. The design repair after stitching and on the global routes,
and the repair on the extracted routes, now run with the case analysis on
``scan_en`` and ``scan_mode`` lifted, and read the constraints again after
each. No constrained path starts at these inputs. The repair after stitching
found three nets over the limit on placement estimates, and the global
routes showed the rest. With the repair on the global routes as the last,
six pins on two nets of the tree were still up to 0.39 ns on the extracted
wires, so the repair on the extracted routes lifts the case analysis as
well. The worst scan enable now sees 0.18 ns at SS on the flow's
extraction, and ``reports/final/limits_test_inputs.txt`` lists no pin over
a limit.

**Input buffers.** The 42 ports were the 32 link data inputs, both link
valid inputs, six offload data inputs, ``ld_valid`` and ``sl_valid``. An
input that goes straight to a register had a hold buffer at the port, which
counts, but these feed gates ahead of their first register and had none.
Placement now runs ``buffer_ports -inputs`` after global placement (172
buffers), and stitching runs it again for the 20 scan inputs, which have
loads only once the chains are threaded. ``scan_en`` and ``scan_mode`` get
none, since case analysis holds them in both modes.

**V1 corner spacing.** The markers are not tied to the south pins. Over the
whole die the deck's V1 rules found 27, each beside one of the grid's V1
arrays on the rails, most of them under an M5 strap. Twelve lie within 20
um of the south edge, where the spine registers stand. The layout at
(28.15, 0.52) shows the pattern: the stack's V1 array on the M1 rail ends
at x = 28.155, and an ``SDFHx1`` pin's V1 on the next M2 track ends at
x = 28.143, 27 nm lower, which puts their corners 29.5 nm apart::

    v1  28.1250 0.4860 28.1430 0.5040   VIA12 on the SDFHx1 pin
    v1  28.1550 0.5310 28.1730 0.5490   via1_2_120_18_1_3_36_36 of the grid
    m2  28.1500 0.5310 28.2500 0.5490   M2 of the stack, 5 nm past the cuts

The deck takes an M2 end cap only where the M2 reaches more than 5 nm
past the cut. Without a cap on either side, V1.S.3 wants 30 nm, and the
router, whose LEF has only the 18 nm cut spacing, cannot see it. The
power grid stage now draws the M2 of every V1 array 6 nm past its cuts
(6,305 arrays), which puts these pairs under the 27 nm rule for a capped
cut (V1.S.4). The deck's V1 rules, run on the whole GDS, find no marker
on the new block, and 44 on the same block with the caps taken off.

Runs on the way
---------------

The first rebuild drew the caps 10 nm long. The deck passed, but detailed
routing stopped with 21 violations at the mouths of the stack gaps, where
the router found more wires than tracks, and
the repair on the extracted routes undid every round, which left setup at
-129.4 ps. Two new starts with other router seeds stopped at 38 and 23, and
a second call on the routed block at 21. The same global route with the
caps taken off ended with one violation, and a second call closed it in 3.3
minutes. The caps were then cut to 6 nm, the route stage got a second call
for a route that stops with violations, and the rebuild closed on the first
call.

The rebuild from the floorplan to the final database took 18 minutes on 4
threads, 6.5 of them in detailed routing. The route and final stages, run
again for the repair on the extracted routes, took 9.6 minutes, 4.2 of
them in the first detailed route.

Routed block
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at SS
     - +10.2 ps, 0
   * - Hold WNS, TNS at FF
     - +10.0 ps, 0
   * - Router violations, wire faults
     - 0, 0
   * - Deck markers judged (stock rules apart)
     - 0 (13,082 in stock rules)
   * - Cells (without taps and fill)
     - 19,336, and 2,140 taps and 72,949 fill
   * - Input buffers, hold buffers
     - 192, 3,115
   * - Standard cell area with taps
     - 2,712 um2
   * - Utilization
     - 49.0% (42.5% placed)
   * - SLVT cells
     - 1,420 (7.3%)
   * - Insertion delay, skew at SS
     - 276 to 304 ps (mean 289), 28 ps
   * - Insertion delay, skew at FF
     - 143 to 174 ps (mean 156), 31 ps

The routed netlist is equivalent to the RTL (``make equivalence
PROOF_STAGE=final``), the chains check holds on ``final.def``, and ``make
check`` passes on the placed block. Sign-off's clocks and LVS checks, run
apart, pass too.

``buffer_ports`` put in ``BUFx3_ASAP7_75t_SL``, the strongest of the
smallest buffers, and the repairs left 36 of the 192 input buffers in SLVT.
The other 408 SLVT cells that this block has over the first run come from
the repairs.

The mean insertion delay at SS rose from 276 to 289 ps, so a top balanced
to the first run's figure needs the new one.

Not checked
-----------

The IR drop, the run record and every check outside the groups named above
were not run. The windows of the drc deck are drawn by sign-off (36 of
110); the deck's V1 rules alone ran on the whole die.
