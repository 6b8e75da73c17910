Cluster global and detailed route
=================================

The cluster was taken from the clock tree through global route, detailed
route, repair on the extracted routes and fill to its GDS. It routes with
no violation and meets setup at SS and hold at FF, but its routed
utilization is 48.9%, below the 53% target.

.. image:: pea_cluster_final.png
   :width: 320

Global route
------------

The global route closed with no overflow, but the stack gaps of the
context columns are full::

    [INFO GRT-9011] Tightest area (36.5, 60.4) (38.8, 62.7) um: 141% of what detailed routing can fill; 4.7% of the die is above 100%.

That was 126% and 3.3% after placement, before the tree, the hold buffers
and the chains. The cause lies in the placement. A PE does not fit its
14.8 um bay, and PE0 and PE2 spill about 40% of their cell area (195 and
194 um2) into the free centre column, on the far side of their context
memory. Their nets cross the memory column through the 2.16 um gap. Of the
90 nets that cross the west gap on M2 or M4, 37 come from PE cells, 23 from
the load bus buffers (the load bus reaches all nine memories) and 19 from
setup repair buffers.

Keeping each PE west or east of its context column with placement regions
made it worse: the west bay filled to about 64%, and the global route of
the placed block showed 193% at its tightest and 22.5% of the die over
100%. The regions were dropped.

Timing on the global routes read far worse than placement did, as nets
that the router led round the crowded gaps grew long (one two-pin net of
PE0, 25 um apart, took 196 um of guides). A repair on the routes bought
back half of it. Detailed routing then proved both readings pessimistic.

.. list-table::
   :header-rows: 1

   * - Reading
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - After the tree, placement estimate
     - +44.2
     - 0
     - +0.1
   * - Global routes, before repair
     - -570.5
     - -27,666
     - -10.8
   * - Global routes, after repair
     - -349.2
     - -10,237
     - -12.1
   * - Detailed routes, extracted, before repair
     - -168.6
     - -1,463
     - -20.8
   * - Detailed routes, after repair
     - +26.1
     - 0
     - +10.4

The repair on the global routes added 294 buffers on 177 nets for slew and
load, 510 hold buffers and resized 1,454 cells.

Detailed route
--------------

A trial on the same global route reached no violation in 6.5 minutes on 8
threads. The flow therefore goes on to detailed routing in spite of the
global route's timing, and leaves setup to the repair on the extracted
routes. In the flow the router again ended with none::

    [INFO DRT-0199]   Number of violations = 0.

The repair on the extracted routes ran in rounds, each routing and
extracting the changed nets again::

    [INFO RCX-0910] Routed: setup slack -168.641, total -1463.304, hold slack -20.806, pins at or over limits 30.
    [INFO RCX-0911] Round 3 kept: setup slack 9.988, total 0.000, hold slack 10.354, pins at or over limits 0.
    [INFO RCX-0994] Of 96 net(s) that neighbours throw, sign-off by tables may refuse about 1.78. 23 got a buffer and 1 room, which leaves 1.52: setup slack 26.123, ...

The kit has no antenna rules, so the antenna check found nothing. Fill
took 73,159 filler cells; the rule check of the router then counted no
marker and the wire trace no open.

Two runs failed on the way. The first final stage stopped because the
filler list held only RVT fillers (``No fillers found for LVTN``); it now
names every flavour. The first report of the routed block read setup at
+97.5 ps and hold at -9.6 ps, because the extraction had not been handed
to the timer and the block was timed without wire parasitics; every
report now extracts for the timer.

Routed block
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at SS
     - +26.1 ps, 0
   * - Hold WNS, TNS at FF
     - +10.4 ps, 0
   * - Setup WNS at FF, hold WNS at SS
     - +272.5 ps, +29.9 ps
   * - Worst setup path
     - load bus register ``load_data[38]`` to PE1's data memory
   * - Router violations, wire faults, antenna violations
     - 0, 0, 0
   * - Cells (without taps and fill)
     - 19,277, and 2,140 taps
   * - Hold buffers
     - 3,107
   * - Standard cell area with taps
     - 2,710 um2
   * - Utilization
     - 48.9% (42.3% placed)
   * - SLVT cells
     - 976 (5.1%)
   * - Insertion delay, skew at SS
     - 270 to 287 ps (mean 276), 17 ps
   * - Insertion delay, skew at FF
     - 137 to 162 ps (mean 147), 25 ps

The routed netlist is equivalent to the RTL (``make equivalence
PROOF_STAGE=final``), with ``scan_en`` and ``scan_mode`` held at 0, the
scan outputs taken off both sides and the checker's clock-pulse rule off
for the lockup latches. The chains check holds on ``final.def``. The GDS
merges the routed DEF with the three flavours' cell layouts in seconds;
the nine memories have LEF views alone and stay empty cells. The flow from
floorplan to the final database took 12 minutes on 8 threads, 6.6 of them
in the first detailed route.

Utilization
-----------

The floorplan check on the routed DEF fails on the target::

    FAIL utilization 48.9% routed, target 53.0% within 3.0

The outline was sized for 25% growth from placement to the routed block;
the measured growth is 16% (2,342 to 2,710 um2). With that growth the check
on the placed block would expect 48.6% and fail as well; it still holds the
placed block to the planned 25%, since continuous integration runs it and
the outline is not settled. Reaching 53% would take about 450 um2 out of
the core, for example 4.4 um of width. The only room for that is in the PE bays and the
centre column, which is where the PEs already overflow and where the
route is tightest, so the outline is left as it is and the target stays
open. The top is laid out on this outline.

Not checked
-----------

Sign-off itself was not run on the routed block: ``signoff run`` stops on
the project's two lists of open items (``tb/pending`` and
``signoff/pending``). The clock slew limit at the typical corner, the
IR drop, DRC and LVS of the GDS are therefore not judged. The shift mode
was not timed on its own; its hold checks are those of the functional
mode, which the repair held. The M5 straps reach 9 nm beyond the die at
both ends, so the supply pins of the LEF do too.
