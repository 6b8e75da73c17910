VSS drop of the top at the cluster pins
======================================

The routed top failed sign-off's ``ir`` check on VSS, with VDD inside the
2.0% that the top may drop::

    fail drop/VSS: 2.4391 % (at most 2), 17.1 mV at u_cluster0 (52.284, 84.83)

The eight clusters were the eight worst VSS nodes (14.6 to 17.1 mV), and
the worst node of the top's own cells read 8.25 mV. Even clusters read the
worse VSS and odd clusters the worse VDD. Added to the cluster's own drop
(0.756% VSS, 1.129% VDD), VSS went over the 3% that the specification
allows for both levels together.

Where the solver draws a cluster's current
------------------------------------------

The point in the report is no grid node. It is the middle of the bounding
box of the cluster's VSS pins (x = 6.384 to 98.184 um from the origin of
``u_cluster0``, at 5.184 um). The VDD pins lie 0.192 um further east,
hence the offset of the VDD point. The segment currents
(``ir/VSS.current.csv``) show that the solver ties that terminal to the
middle of every pin shape. In ``u_cluster0`` the 18 VSS M5 straps take
79.5 mA between them at y = 84.773 to 84.947 um, from 2.4 to 5.7 mA each.
Each strap then has a path of its own:

1. M5 (0.12 um wide, 0.463 ohm/sq) from the pin middle down to the VSS M6
   strap at y = 84.444 um, 0.336 um long, 1.30 ohm.
2. V5 to that strap, then V6 to the cluster grid's VSS M7 strap above the
   pin (x = 49.408 um for the pin at 49.584 um).
3. M7 (0.544 um wide) up to the VSS M8 strap at y = 85.92 to 87.52 um,
   about 1.5 um, 1.1 ohm.
4. M8, V8 and M9 to the feed points of the pad at (52.254, 88.02) um.

The solver's own node voltages along the strap at x = 49.584 um, which
carries the most current (5.7 mA), were read from its IR heat map in
0.1 um bins, with the sign-off script's resistances, powers and sources on
the routed top:

.. list-table::
   :header-rows: 1

   * - Node
     - VSS (mV)
     - Drop across the step (mV)
   * - M5, pin middle (y = 84.78)
     - 17.07
     -
   * - M5 under the VSS M6 (y = 84.444)
     - 9.68
     - 7.39 (M5)
   * - M6
     - 5.84
     - 3.84 (V5)
   * - M7 above it
     - 4.35
     - 1.49 (V6)
   * - M7 at the edge of the VSS M8 (y = 85.9)
     - 1.00
     - 3.35 (M7)
   * - M8, M9
     - 0.45, 0.05
     - about 1

VDD has neither of the two long pieces. Its M6 strap (y = 84.684 to
84.972 um) covers the pin middles, so its M5 piece is 0.048 um long, and
its M8 strap (83.32 to 84.92 um) lies over that M6 strap. That is the
difference between the rails (17.1 against 10.2 mV at ``u_cluster0``).

The even and odd clusters differ through the bumps. The bump columns are a
third of the cluster pitch, and the column over the middle of an even
cluster carries a VSS pad in the row at y = 88.02 um, while an odd cluster
has its VSS pads 33.84 um to either side. Under a pad right above it, a
cluster's current crowds into the middle straps (5.7 mA in the middle strap
of ``u_cluster0``, 3.0 mA in that of ``u_cluster1``), and with about 3 ohm
in each strap's path up to M8 the pin node reads higher. VDD is the mirror
image, with its pad over the odd clusters.

Fix
---

The VDD strap of the M6 pair must stay on the pin middles, because VDD has
the smaller margin in the sum of both levels (1.129% in the cluster). A
second VSS M6 strap now runs across the die at y = 85.3 um, just above the
VDD strap (``m6_centre_strap_offset``). The grid generator drops a strap of
the other net at 0.12 um from the VDD strap and keeps it at 0.184 um, and
it drops a second pair laid over the first one whole, so 85.3 um is as
close as it goes. Each VSS pin middle then has a VSS strap
0.336 um below and 0.52 um above it, and the upper one reaches the VSS M8
strap through 0.6 um of M7 instead of 1.5 um. The strap has the pair's
width (0.288 um) and its vias are those of the pair (V6 at a cut pitch of
0.078 um). It adds one M6 strap to the 23 pairs over the cluster row, and
the router placed every signal wire as before, since the ``NETS`` and
``COMPONENTS`` sections of ``final.def`` equal those of the clean build of
commit 4331b3e.

Along the same strap after the fix, from the same solver on the power grid
stage with the clusters' power alone (12.87 mV at the pin node, where
sign-off read 12.89 mV on the routed top):

.. list-table::
   :header-rows: 1

   * - Path
     - M5 at the pin middle (mV)
     - M5 at the V5 (mV)
     - M6 (mV)
     - M7 (mV)
   * - Down to y = 84.444
     - 12.87
     - 7.87
     - 5.33
     - 4.32
   * - Up to y = 85.3
     - 12.87
     - 6.41
     - 4.32
     - 3.44

Results
-------

Each row is a sign-off run with ``--only ir`` on a top rebuilt from the
power grid to the GDS (``make final gds BLOCK=pea_top THREADS=4``), with
the bump sources written again by ``flow/pea_top/bump_sources.py``. The
M9 straps did not move, so the sources are unchanged (432 points a net).

.. list-table::
   :header-rows: 1

   * - Top
     - Run folder
     - VDD (%)
     - VSS (%)
     - Worst VSS node
     - Sum with the cluster, VDD / VSS (%)
   * - Before (clean build of 4331b3e)
     - ``build/signoff/pea_top``
     - 1.73
     - 2.439
     - 17.1 mV, ``u_cluster0``
     - 2.859 / 3.195
   * - Second VSS M6 strap at y = 85.3 um
     - ``build/signoff/ir_1``
     - 1.73
     - 1.841
     - 12.9 mV, ``u_cluster0``
     - 2.859 / 2.597
   * - The same, B0 configuration
     - ``build/signoff/ir_1_b0``
     - 1.73
     - 1.841
     - 12.9 mV, ``u_cluster0``
     - 2.859 / 2.597

After the fix the clusters read 10.7 to 12.9 mV on VSS, and the worst node
of the top's own cells 7.6 mV. Both runs fail only on the open item that no
longer fails, which is now taken out of the open items::

    FAIL  ir           2 of 3 items passed, 941 s
            fail pending/drop/VSS: nothing fails under the pending row pea_top:ir:drop/VSS: remove the row

The sum check of both levels (``checks/ir_sum.py``, given the cluster's
run and this one) adds the worst rails when the reports give no figure for
each rail, and it passes with little to spare::

    pass every rail, worst figures: 1.129 + 1.841 = 2.970% (at most 3%)

Placement and routing are those of the clean build, so the top's timing is
too. The final stage's report equals the clean build's line for line, and
sign-off's timing (``--only slack``, ``build/signoff/slack_1``) reads as
before, with the two open items on the cluster's view::

    fail setup/func/SS: -0.029242 ns (at least 0), scan_in[19] to u_cluster0/scan_in[19]; 2 of 25474 endpoints miss, by 0.03955 ns in all
    fail min_period/func/SS: -0.017603 ns (at least 0), u_cluster0/core_clk; 8 of 8 endpoints miss, by 0.1408 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.029242 hold_slack_ns=0.009489

Other options
-------------

Two other changes were looked at and not built:

* Moving the VSS M8 strap down onto the new M6 strap needs an M8 spacing
  of 0.5 um on one side of it. The technology asks 1.0 um between straps
  over 1 um wide, and the grid generator refuses a pitch under twice the
  width plus the spacing.
* A bump grid shifted by half a column, so that no pad stands over a
  cluster's middle, was run through the same solver on the power grid
  stage with the clusters' power alone (which read the clean top's VSS
  within 0.02 mV). It evened the inner clusters out (VSS 11.4 to 11.9 mV,
  VDD 10.9 to 11.3 mV), but the die then holds 23 columns, and the end
  clusters rose to 14.1 mV on VSS (2.01%).

What remains
------------

The rest of the drop at a pin sits in the M5 pieces (5.0 and 6.5 mV on the
two sides) and the V5 cuts (2.1 to 2.6 mV), which the cluster's pins and
full-width M6 straps leave as they are. Short M6 pieces on each pin at the
pin middle, one net at a time, would remove the M5 pieces, but the grid
generator does not draw them.

Not checked: the top's DRC with the sign-off deck (the router's own check
of the final stage reports no violation), the B0 top's GDS, which was not
merged again, and the whole sign-off run. The specification's section on
the power grid still gives the old pair and the old figures.
