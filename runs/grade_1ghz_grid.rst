The 1 GHz grade: the cluster's strap grid
=========================================

At 900 MHz the VSS strap at x = 71.4 um crossed the mirrored context
memories of PE2 and PE3 50 nm inside their pin edge (x = 71.511 um), and
the grid stage left out the 50 supply vias that it would have landed
within the M4 spacing of the signal pins (runs/cluster_pin_edge_vias.rst).
The grade keeps that keep-out in the flow but moves the strap grid so that
it has nothing to remove.

Where the straps may stand
--------------------------

The M5 straps come in pairs, VSS at the offset plus a multiple of 5.4 um
and VDD 0.192 um east of it, each 0.12 um wide. An offset was taken on
the M5 track grid (0.048 um) when:

* no pair lies across the edge of any memory;
* a pair over a memory stands at least 0.15 um from its pin edge
  (the memories' M4 supply bars end 48 nm from that edge, and the signal
  pins reach 24 nm into it);
* each bay of standard cells beside the context memories (x = 9.36 to
  21.07 um and 72.51 to 84.22 um, between the memories' halos) holds
  pairs as evenly as it can.

Four grids were laid out and signed off in turn. Each passed every
check of the cluster's sign-off run but the static drop until the last:

.. list-table:: Cluster static drop at 1 GHz, by grid
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - offset 0.912 um
     - 1.106%
     - 0.788%
     - west bay, x = 20.4 um: the nearest pair at 16.0 um, the next in the memory's halo
   * - offset 4.608 um
     - 1.72%
     - not read
     - west bay, x = 20.5 um: the VDD strap of the pair at 20.8 um lay on the ends of the rows
   * - offset 4.464 um
     - 1.093%
     - 0.421%
     - east bay, x = 72.7 to 73.1 um: memory clock buffers 2.1 um from the pair at 74.7 um
   * - offset 4.464 um, one more VDD strap at 72.624 um
     - 1.0717%
     - not read
     - west bay, x = 13.0 to 13.6 um, y = 75.3 to 75.9 um: six memory clock buffers side by side

At 0.912 um the outer 4.8 um of the west bay (x = 16.2 to 21.1 um) had no
strap, and the grade's SLVT clock leaves stand there. At 4.608 um a pair
stood at 20.81 um, but its VDD strap (20.94 to 21.06 um) lay on the very
ends of the rows and reached 61 of them, against 186 for its VSS strap,
and the tree buffers, which the flow puts on the ground straps, drew
their current through it. At 4.464 um every pair in both bays lies over
the rows and lands a via on every rail, and the west bay's edge pair
stands 0.4 um from the end of the rows. The pin-facing edges of the two
bays are 51.9 um apart, which is no multiple of the 5.4 um pitch, so one
offset cannot put a pair at both. The east bay's, where the memory clock
buffers of PE2 and PE3 stand, gets one VDD strap of its own, 0.04 um
inside its rows (``m5_edge_strap_offset``).

That cured the east bay, and the drop moved: with the strap added, the
placement changed, and the six memory clock buffers of PE0 and PE1
(``clock_memory*``, SLVT BUFx6f) stand together beside the tree buffer
one level above the leaves, 1.9 um from the nearest ground strap, where
VDD drops 1.0717%. The flow moves tree and memory clock buffers onto the
ground straps within half a pitch, but these six were not moved, and
why has not been found. The drop at each grid followed where the clock
buffers landed more than the grid itself.

The memory clock buffers stand beside a tree buffer one level above the
leaves (``memory_clock_levels_up 1``), which at 900 MHz kept the memories'
clocks with their flops and spared hold buffers at the memory inputs. In
the grade they go in front of each memory's pin, on the first ground
strap towards the logic, fed from the nearest leaf's net
(``memory_clock_levels_up 0``). Laid out so on the same grid (from the
same synthesized netlist, in a folder of its own), the cluster passed the
sign-off command's slack, power and static drop checks::

    PASS  slack        36 of 36 items passed, 287 s
    PASS  power        3 of 3 items passed, 499 s
    PASS  ir           2 of 2 items passed, 528 s

.. list-table:: Grid at 4.464 um with the VDD strap at 72.624 um
   :header-rows: 1

   * - Memory clock buffers
     - Worst drop
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold buffers at the tree stage
   * - beside the tree buffer a level up
     - 1.0717% (VDD)
     - sign-off passed
     - sign-off passed
     - 2,139
   * - in front of each memory's pin
     - 0.316%
     - +60.6
     - +14.5
     - 2,358

The grade's settings take the second. The whole cluster run with it, and
the top and B0 on it, are still to come.

Vias on the context memories
----------------------------

.. list-table:: M4 to M5 supply vias on each context memory, from pdn.def
   :header-rows: 1

   * - Grid
     - PE0, PE1 (VDD, VSS)
     - PE2, PE3 (VDD, VSS)
     - Left out at the pin edge
   * - 900 MHz (offset 1.2 um, clean run at 7ee7f95)
     - 165, 165
     - 165, 195
     - 50
   * - grade, offset 0.912 um
     - 165, 220
     - 220, 220
     - 0
   * - grade, offset 4.464 um
     - 165, 165
     - 165, 165
     - 0

With the chosen grid three pairs cross each context memory, as over the
unmirrored ones at 900 MHz, and every via that a strap lands on a memory
stays. The mirrored memories have 30 VSS vias fewer than at 900 MHz,
where a fourth strap crossed them at their pin edge.
