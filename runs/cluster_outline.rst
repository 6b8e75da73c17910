Cluster outline after the first cut
===================================

Narrowing the die to 100.98 um at the planned height brought the cluster to
the utilization target, but the global route after placement left 37 gcell
edges short of tracks. The tightest spot, at (52.4, 11.4) um at the foot of
the centre column, asked for 142% of what detailed routing can fill, and 9.0%
of the die was over 100%. An earlier run of the same outline counted 488
nets that must cross the east edge of the west half (x = 41.6 um), against
548 tracks across it.

Cause
-----

Memories block M1 to M4, so horizontal wires cross a memory column only in
the band below it and in the gap between its two memories. Everything that
passes between a PE bay and the centre column (results and operands of the
switch, memory samples for the offload chain, the load bus) squeezes through
the 12 um south band and a 1.2 um gap, and the switch at the foot of the
centre column draws them all to one spot. Narrowing the die made the bays
and the band denser without adding a single crossing track.

Fix
---

Three changes, taken one at a time:

1. Global placement became routability-driven, with a target density of
   0.47 instead of 0.55. That cleared the overflow but left 7.9% of the die
   over what detailed routing can fill.
2. The die grew taller (101.52 um) and narrower (96.66 um) at the same area,
   which deepens the south band to 15.3 um. The foot of the centre column
   cleared, and the hot spot moved to the gap in the west context column
   (135%, 5.4% of the die).
3. The gap between stacked memories grew from 1.2 to 2.16 um, on a
   102.6 um die 95.742 um wide. The tightest spot fell to 126%, and 3.3% of
   the die stays over 100%.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Gap (um)
     - Placement
     - WNS (ps)
     - Overflow
     - Die over 100%
     - Tightest
   * - 100.98 x 97.2
     - 1.2
     - timing-driven, 0.55
     - +47.1
     - 37 edges
     - 9.0%
     - 142%
   * - 100.98 x 97.2
     - 1.2
     - and routability-driven, 0.47
     - +56.3
     - 0
     - 7.9%
     - 137%
   * - 96.66 x 101.52
     - 1.2
     - the same
     - +73.6
     - 0
     - 5.4%
     - 135%
   * - 95.742 x 102.6
     - 2.16
     - the same
     - +101.6
     - 0
     - 3.3%
     - 126%

The final outline places at 42.3% (52.8% expected when routed), with bays of
14.8 um and a 16.4 um south band. Every floorplan rule holds::

    pass utilization 42.3% placed, 52.8% expected routed (growth 1.25)
    pass keep-outs checked around 9 memories
    pass pin strips at most 31.7% full
    pass orientation of 9 memories
    pass pin sides and layers of 303 ports
    pass west and east pins pair up
    pass scan flops 2611 of 2611 (100.0%)
    pass B0 room beside 4 write-enable registers
    pass routing layers up to M5, 36 supply pins

The worst path is PE3's multiplier into ``product_sum`` (+101.6 ps), then
its ALU into ``alu_result``; setup TNS is 0.

Not checked
-----------

No routed run exists yet, so the 25% growth and the congestion that the
clock tree and the hold buffers add are estimates. The global route above
is taken on the placed cells before the clock tree; its 3.3% of the die
over 100% is what detailed routing has to clear first. The top's outline
changes with the cluster's: the cluster pitch falls from 136 to about
104 um.
