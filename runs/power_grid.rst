Power grids of the cluster and the top
======================================

The sign-off runs on the routed layouts of the first whole runs failed the
drop at both levels. The cluster read VDD 0.84% and VSS 1.13% against its
1.0%, and the same again once ``[power] macro_mw`` gave the SRAMs their
power (55.7 mW a cluster in all). The top read VDD 2.25% at ``u_cluster4``
and VSS 3.35% at ``u_cluster3`` against its 2.0%, with every M9 strap taken
as an ideal source and the clusters at 37.7 mW::

    fail drop/VSS: 1.1299 % (at most 1), 7.91 mV at clock_memory2360 (85.968, 100.98)
    Worstcase IR drop: 1.58e-02 V    Percentage drop  : 2.25 %    (top, VDD)
    Worstcase IR drop: 2.34e-02 V    Percentage drop  : 3.35 %    (top, VSS)

Causes
------

In the cluster, the cells at the memory side of the east PE bay had no M3
strap near them: the strap of the 5.4 um pattern fell into the data
memory's halo and was dropped, and the M5 strap beyond stands over the
memory. Their M1 rail (about 70 ohm/um) ran 2.3 um to the next M3 strap,
which gave 6 of the 7.9 mV. The SRAMs draw from the M5 pins directly and
did not change the worst drop.

In the top, the segment currents (``ir/NET.current.csv``) show that the
solver draws each cluster's current at the middle of each M5 pin shape
(y = 88.02 um, or 88.18 for the pins that start above the south pins).
About three quarters of it went down into the one M6 strap of the net
nearest that line, along M6 (0.288 um, 1.3 ohm/um) for up to 5 um to the
next M7 strap, since the top's M7 at 10.8 um does not line up with the
clusters' 5.4 um pins, and then along M7 to M8 straps 20 um apart. The
VSS M6 strap lay 0.6 um below the line and its M8 strap 3.4 um, which is
why VSS was the worse rail. M8 and M9 above were not the problem while M9
was ideal, but with bumps in its place M9 at 20 um added about 6 mV.

Changes
-------

* Cluster: M3 straps every 2.7 um at an offset of 2.124 um, so that a VSS
  strap stands inside each bay beside the halo. The M5 straps and the pins
  are unchanged.
* Top: an M6 pair straddles the middle of the cluster pins (offset 1.468),
  the clusters' grid adds M7 straps on each pin pair (pitch 5.4, offset
  1.024 from the cluster's origin, connected M6 to M8), the top's M7 goes
  from 10.8 to 5.4 um, and M8 and M9 go to 5.2 um with 1.0 um spacing.
* Bumps: VDD and VSS alternate on a 34.56 x 40 um grid from (18.414, 8.02),
  four rows of 24 with 16 um pads. ``flow/pea_top/bump_sources.py`` writes
  a feed point every 4 um along each M9 strap of the pad's net under the
  pad, 592 a net, into the ``[power]`` block of ``signoff/pea_top.toml``.
  A 40 x 40 um grid read VSS 1.96%, and points on the straps that lie
  wholly under a pad 2.01%.

Results
-------

The cluster's before row is its sign-off run with SRAM power. The after
rows and the top's rows come from the sign-off command's own IR script
(``analyze_power_grid`` with its resistances and instance powers) run on
the routed databases with the old grid removed and the new one built by
the changed ``pdn.tcl``; the signal wiring was left as it was, so the new
straps were not routed around. The clusters count 55.7 mW in every top row.

.. list-table::
   :header-rows: 1

   * - Level, feed
     - Limit (%)
     - VDD before (%)
     - VSS before (%)
     - VDD after (%)
     - VSS after (%)
   * - Cluster, its M5 pins
     - 1.0
     - 0.84
     - 1.13
     - 0.73
     - 0.40
   * - Top, every M9 strap
     - 2.0
     - 2.25 (37.7 mW clusters)
     - 3.35 (37.7 mW clusters)
     - 1.56
     - 1.39
   * - Top, bumps
     - 2.0
     - 2.80 (40 um bumps, old lower grid)
     - 3.25 (40 um bumps, old lower grid)
     - 1.69
     - 1.89

The sums are 2.42% on VDD and 2.29% on VSS, within the 3%.

Not yet done: neither level was rebuilt from ``pdn`` on, so the sign-off
command's ``power,ir,grid`` run on the new layouts, DRC of the wider M8
and M9 pattern (5.2 um pitch, 1.0 um spacing) and of the clusters' M7 grid,
and the routing of the top with M7 straps twice as dense are all
unchecked. The cluster's M3 at twice the density also takes routing room.
