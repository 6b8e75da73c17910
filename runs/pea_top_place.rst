First floorplan and placement of the top
========================================

.. image:: pea_top_place.png
   :width: 700

The top was laid out around the cluster's abstract from its placed stage
(95.742 x 102.6 um, Liberty written with ideal clocks). Eight clusters stand
in R0 along the north edge at a pitch of 103.68 um, which leaves 7.938 um
channels because the pitch is rounded to the 0.432 um grid on which the
sites and the M3 and M5 tracks of both levels meet. The die is
831.708 x 139.32 um (5.97:1), so the spine below the clusters is 36.72 um
tall. Pins stand on the west (284) and east (163) edges only, with chains 0
to 19 facing cluster 0's and cluster 7's scan pins across the end margins.

Every run was timed at the slow corner with the functional constraints, on
wires estimated from the placement, after repair and detailed placement.
The top's own netlist came from synthesis with the cluster as a black box
(in runs 6 and 7 with its Liberty view), its flops swapped for scan flops,
and no chain stitched yet.

Taps wandered off
-----------------

With no guides (run 1), timing met except for one path, but the taps spread
far from their clusters, since most of their registers are delay pipelines
that nothing holds in place::

    u_tap0     737 registers   x from 39.10 to 407.32 um
    u_tap7     668 registers   x from 376.60 to 780.25 um

The same run missed the bound on the reset gating of ``m_axis_tvalid``. The
east synchronizer was placed about 300 ps of wire away from its pin::

    core_rst_n -> u_east_reset_sync.second/QN   450.50
    ... NOR2 and five buffers ... m_axis_tvalid   748.58   slack -140.90

Guides on registers alone
-------------------------

Run 2 put each tap's registers into a region under its cluster, and the
egress FIFO's into one at the east end. The placer keeps other cells out of
a region, and the taps' logic has no instance name in a flat netlist, so the
lane selects were squeezed into what the regions left and crossed the east
end several times (worst setup -1,674.69 ps, 141,321 gcell edges short of
tracks).

Fix
---

Synthesis now keeps ``pea_spine_tap`` as a module, so every cell of a tap
carries its instance name and joins its tap's region. The egress FIFO lost
its region, since it settles at the east end by its pins anyway, and small
regions hold the reset synchronizers beside the pins that they gate (run 3,
which kept more modules, and run 5, which keeps only the taps).

Run 3 then missed only the reset gating of ``m_axis_tvalid``, by 189.56 ps:
the assertion needs about 650 ps to cross the spine from the west pin to
the east synchronizer, and 800 ps from pin to pin, against the 611 ps that
a bound of one period from the reset pin to the outside register left. The
bound is now one period from pin to pin (run 4 on), which the constraints
document explains. Run 5 is the same layout with the cluster's own abstract
from its flow, and run 6 is run 5 taken through synthesis, floorplan and
power grid by make, so synthesis also read the cluster's Liberty view.

Runs 1 to 6 had rows in the spine alone. The core of a DEF is the extent of
its rows, so the clusters lay outside the core there, which the placement
gate takes for an illegal macro::

    FAIL macro u_cluster0 lies outside the core

Run 7 keeps the rows in the channels and end margins, each with a tap at
both ends, and soft blockages over them keep global placement in the
spine. Repair still put 152 buffers and ties there, next to the cluster
pins that they serve.

.. image:: pea_top_place_unguided.png
   :width: 700

The same top in run 1, without guides.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Overflow (gcell edges)
     - Cells (taps apart)
     - Area (um2)
   * - 1
     - no guides
     - -140.90
     - 1
     - 43,898
     - 7,454
   * - 2
     - regions on registers
     - -1,674.69
     - 141,321
     - 62,992
     - 9,100
   * - 3
     - units kept, regions on whole taps and on the synchronizers
     - -189.56
     - 7
     - 44,989
     - 7,503
   * - 4
     - reset gating bounded from pin to pin
     - +42.15
     - 6
     - 45,053
     - 7,502
   * - 5
     - only the taps kept, the cluster flow's abstract
     - +76.70
     - 2
     - 45,490
     - 7,497
   * - 6
     - synthesis with the cluster's Liberty view
     - +60.61
     - 5
     - 44,907
     - 7,510
   * - 7
     - rows over the whole die, soft blockages beside the clusters
     - +50.36
     - 3
     - 45,484
     - 7,772

Areas are the top's own standard cells with taps, without the clusters
(78,585 um2). Run 7 has 9,385 taps against 2,545 before, 274 um2 of them.
The worst paths of run 7, setup at the slow corner::

    u_tap7.collect_out[4] -> m_axis_tdata[4]            core_clk     +50.36
    u_egress_fifo.stored_empty -> m_axis_tdata[36]      core_clk     +61.83
    core_rst_n -> u_egress_fifo.write_pointer[1]        path delay   +73.89

The path delays are the reset assertion that crosses the spine to the east
synchronizer, about 660 ps of buffered wire, and on into the egress FIFO's
pointers. With the planned 128 um cluster that wire would grow by about a
third.

Not checked
-----------

Hold was not repaired (worst -9.98 ps in run 7, at the ingress pins, with
ideal clocks), the clock tree was not built, and only the slow corner was
timed. The cluster's Liberty view comes from its placed stage with ideal
clocks, so every path into or out of a cluster is an estimate. The top's
chains are not stitched. The make flow does not yet include the top's
settings, so runs 1 to 5 were driven by hand with the same scripts, and
runs 6 and 7 by a copy of the Makefile that includes them. Every run used a local copy of
the scan stage that leaves the reset synchronizers' flops alone, since the
flow's copy stops at them. ``signoff run --early`` on the DEFs of runs 5, 6
and 7, with the cluster's views named in a copy of the configuration,
passed its lock, placement, sdc, constrained and exceptions checks. The
placement gate on run 7 still finds the 20 scan outputs of chains 0 to 19
unconstrained, because the cluster's view comes from before its chains were
stitched.
