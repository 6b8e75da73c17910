Routing of the top
==================

.. image:: pea_top_final.png
   :width: 700

The routed top, M2 to M5 and the outline, with the clusters' own GDS in
place. The spine's signals route on M2 to M7 and its power grid on M1,
M3, M5, a mesh on M6 to M9, and the clusters' M5 straps joined from M6.

Global route
------------

The first global route took the trunk's nets on M4, where the routes ran
slower than the placement's estimate, while the copy of the trunk that
carries ``cfg_clk`` did not. The offset between the two clocks at the
crossings went from -13 ps after the tree to -64 ps::

    corner slow
    core_clk: clusters' pins 426.3 to 435.8 ps, top registers 691.4 to 732.7, mean 712.2
    cfg_clk: 305 registers 633.9 to 636.9 ps, mean 635.4; ... mean 699.5; offset -64.1
    corner fast
    cfg_clk: ... offset -47.4

The trunk and its copy now route on M6 and M7, and the global route stage
trims the delay lines again on the routes before it repairs (three lines
lost a buffer). The offset stayed at -14 ps at the slow corner and -8 ps
at the fast one. The first routes overflowed on 929 gcell edges, and the
route closed with none. Its tightest spot, at 724 um between the taps of
clusters 6 and 7, holds 110% of what detailed routing can fill::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4             1297326        309101           23.83%             0 /  0 /  0
    M6             2567538        187070            7.29%             0 /  0 /  0
    Total         10953781        943128            8.61%             0 /  0 /  0

On the routes, before repair, setup missed by 38 ps (TNS -190 ps) and hold
by 26 ps. The repair on the routes ended at -8.6 ps (TNS -34.7 ps) with
2,436 more hold buffers. It also added about 10,000 buffers against the
crosstalk that the timing counts, which took 1,000 um2 and left no
overflow.

Detailed route and final checks
-------------------------------

The shared route and final stages ran as they stand. On the extracted
routes setup met with 0.36 ps and hold with 4.1 ps before the routed
repair, which added 225 hold buffers. The two idle scan ports that missed
after the tree close on the routes, ``scan_out[31]`` with 74 ps on its
M6 and M7 repeaters and ``u_cluster0/scan_in[18]`` with 21 ps, and the
east synchronizer's reset meets its bound with 114 ps. The router left no violation, the
antenna check found none (the kit's LEF has no antenna rules), and the
final check found no routing violation and no wiring fault. The GDS holds
the cluster's GDS as the child that the DEF places, with the kit cells and
vias of both shared by name (``merge_gds: pea_cluster placed with 322589
instances of 209 cells``, 0 errors); only the memories stay black boxes.

Clock at the end, on extracted parasitics (``make clocks
CLOCK_STAGE=final``)::

    corner slow
    core_clk: clusters' pins 356.4 to 361.9 ps, top registers 592.5 to 633.8, mean 616.2; skew with the clusters' registers 41.3
    cfg_clk: 305 registers 584.3 to 587.8 ps, mean 586.7; the 20 core_clk registers they exchange data with, mean 609.6; offset -22.9
    corner fast
    core_clk: clusters' pins 238.7 to 242.4 ps, top registers 363.6 to 389.8, mean 376.6; skew with the clusters' registers 26.2
    cfg_clk: 305 registers 357.2 to 361.2 ps, mean 359.7; the 20 core_clk registers they exchange data with, mean 374.2; offset -14.5

The shared final stage calls the extraction without handing its result to
the timer, and a session that read the routed database that way timed
every wire as empty (the clusters' pins at 208 ps). The clock report of
the top passes ``-for_timing``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
     - Area (um2)
   * - place
     - +142.4
     - 0
     - not judged
     - 3 gcell edges
     - 45,299
     - 7,777
   * - stitch
     - +137.7
     - 0
     - not judged
     -
     - 45,331
     - 7,782
   * - cts
     - -30.8
     - -39.6
     - +0.1
     -
     - 49,005
     - 8,112
   * - global route, trunk on M4
     - -56.3
     - -1,025
     - +1.1
     - 0
     - not kept
     - not kept
   * - global route, trunk on M6 and M7
     - -8.6
     - -34.7
     - +1.9
     - 0
     - 61,755
     - 9,172
   * - route
     - +0.9
     - 0
     - +9.3
     - 0
     - 62,471
     - 9,222
   * - final
     - +0.9
     - 0
     - +9.3
     - 0 routing violations
     - 62,471 and fill
     - 9,222

Cells leave out the eight clusters and the 9,385 taps; areas are the
top's own cells with the taps (274 um2), without fill. Hold is the worst
at the fast corner, setup at the slow one. The cells grew by 38% from
placement, most of it hold buffers (5,930 in all) and the buffers against
crosstalk.

Not checked
-----------

The shift mode was not timed, and the power grid's static drop was not
analysed. The GDS was not checked against the kit's rules outside the
router.
