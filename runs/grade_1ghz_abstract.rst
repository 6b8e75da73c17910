The grade's cluster view against flat timing
============================================

The first ``make signoff GRADE=1ghz`` failed its view check
(``make abstract-against-flat``) on the A0 and B0 tops alike. The cluster's
Liberty view read every scan input of cluster 0 better than flat timing,
by the same amount at each pin::

    u_cluster0/scan_in[2]          input       57.8      52.2     -5.5  scan_in[2] -> u_cluster0/pe[1].u_pe.operand_a[12]$_DFF_P_/SI
    abstract_against_flat: FAIL the view is optimistic by more than 2 ps at 8 pins (...)

At the slow corner the same pins differed by 30.0 ps. Every pin that a
top register drives agreed within 0.1 ps.

Cause
-----

These are the only compared paths that start at a top port. Their input
delay counts from the mean clock arrival at the registers (constraints
document, "Port budgets"), and each session takes that mean over the
registers it can see. The flat session sees the 8 clusters' registers, the
abstract session only the top's. The full path reports of
``scan_in[2]`` at the fast corner show it::

    abstract:   0.0  330.1 v input external delay
    flat:       0.0  324.5 v input external delay

So the port's data starts 5.6 ps earlier in the flat session, and its
hold slack is 5.6 ps smaller for that reason alone. The view itself was
not at fault.

Fix
---

``flow/abstract_against_flat.tcl`` now takes the difference between a
path's ends. For a path from a port it adds back the start arrivals'
difference (taken off for hold), and for a path to a port the required
times' difference, which the output budgets move in the same way. The
startpoint and endpoint must be the same port in both sessions, or the
check fails.

Results
-------

The committed script on the layouts of the first run (views of
``build/pea_cluster_1ghz`` at commit aff2277, the grade's top of that
run), 20 pins a corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before (largest optimism)
     - After (largest difference)
     - Shift at the port ends
   * - FF, hold
     - -5.5 ps at 8 scan inputs
     - -0.1 ps
     - 5.6 ps at the scan inputs
   * - SS, setup
     - -30.0 ps at 10 scan inputs
     - +0.5 ps
     - 30.0 ps at the scan inputs, 21.9 ps at cluster 7's scan outputs

With the fast view replaced by the slow one, the check fails as it
should::

    abstract_against_flat: FAIL the view is optimistic by more than 2 ps at 10 pins (u_cluster7/st_active u_cluster2/eg_lane1[12] ...)

The 900 MHz grade's check is the same script, and it is run again in the
next ``make signoff`` of that grade.
