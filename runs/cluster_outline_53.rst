Cluster outline at 53%
======================

The signed-off cluster of 95.742 x 102.6 um (9,823 um2) routed at 48.9%
against the specification's 53%. The lock's outline goal asks for a die of
at most 9,400 um2, which at the routed block's 2,700 um2 of cells and taps
is 53%. The cluster is now 93.582 x 100.44 um (9,399 um2) and routes clean
at 52.7%.

Every attempt below ran the committed flow with the outline and one or two
settings changed, on 4 threads, in a build folder of its own. Global route
figures are the router's own: the tightest area, as a share of what
detailed routing can fill, and the share of the die above 100%.

What limits the outline
-----------------------

The PE bays cannot go below about 13.7 um, because the B0 room (5.4 um)
must fit between the pin strips of the data and the context memory. With
the centre column at 16 um, that fixes the width at about 93.5 um, and 9,400
um2 then allows a height of 100.44 um, 2.16 um less than before. The stack
gap and the south band share what is left below the context memories.

In the trials that did not route, the router's last violations were all
at the mouths of the stack gaps: where wires from the bays enter the west
gap, and where the gap's wires turn north in the centre column beside the
slot table's pin strip. The global route's tightest area was the east gap
in every trial with the slot table at the head of the centre column.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline and change
     - Global route
     - Detailed route
   * - tA
     - 93.582 x 100.44, gap 2.16, band 14.28
     - 144%, 8.8%
     - stopped at 20 to 28 violations after 19 passes
   * - tC
     - 92.34 x 101.79, centre column 14.6
     - overflow: 854 nets cross into the centre column over 855 tracks
     - not run
   * - tE
     - 93.528 x 100.44, centre 16.4, bays 13.48
     - floorplan finds no B0 room
     - not run
   * - tF
     - as tA, gap 2.7, band 13.74
     - 147%, 6.7%
     - stopped at 20 to 48 violations
   * - tG
     - as tA, pin strips at 65% density
     - overflow, 10.5% of the die over 100% (west gap)
     - not run
   * - tH
     - as tA, placement density 0.55
     - same as tA: the placer raises any density under 0.58 to 0.58
     - stopped
   * - tJ, tK
     - as tA and tF, slot table level with the south context memories
     - overflow at the foot of the centre column (183% and 154%)
     - not run
   * - tL, tM
     - as tF and tA, nets of the last violations ripped up and routed again
     - as tF and tA
     - 31 nets ripped up, then 284 violations; stopped
   * - tN
     - as tA, with the memory clock change of
       ``cluster_memory_clock.rst``
     - 139%, 7.4%
     - 0 violations
   * - tO
     - as tF, with the memory clock change
     - 141%, 6.7%
     - stopped at 22 to 51 violations to free the cores

tN routed clean. Its only difference from tA is the last form of the
memory clock change (every PE memory one level up, where tA still left
three pins on their leaves), which changes the clock tree and the hold
buffers a little (2,096 against 2,172 after the tree). tO, the same change with the wider gap,
was stopped before it ended, so we cannot say that the wider gap is worse.
The rip-up of the nets of the last violations (tL, tM) did not converge.

Adopted outline
---------------

The flow now builds tN's outline: bays 13.71 um, centre column 16.0 um,
stack gap 2.16 um, south band 14.28 um. The main build reproduces tN
exactly at 4 threads (same clock tree database, same global route).

.. list-table::
   :header-rows: 1

   * - Figure
     - 95.742 x 102.6 um (lock commit)
     - 93.582 x 100.44 um
   * - Die area
     - 9,823 um2
     - 9,399 um2
   * - Core less memories
     - 5,539 um2
     - 5,116 um2
   * - Cells and taps, placed and routed
     - 2,357 and 2,707 um2
     - see the routed build below
   * - Utilization, routed (floorplan check on the final DEF)
     - 48.9%
     - 52.7%
   * - Global route, tightest and die over 100%
     - 142%, 5%
     - 139%, 7.4%
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Setup WNS at SS, hold WNS at FF (flow, extracted)
     - +26.7 ps, +10.1 ps
     - +7.3 ps, +1.7 ps

The detailed route took 13.5 minutes, and the repair on the extracted
routes another 10, against about 5 for the larger outline.

Static drop of the resized cluster
----------------------------------

The first sign-off run of this outline (commit 1e03c70, the flow of
trial tN) passed 26 checks and failed two::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.1264 % (at most 1), 7.88 mV at clkbuf_4_4__f__0336_ (20.358, 83.97)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst load_slew2133/A 0.4243 ns (at most 0.32)

The drop sits where a PE's three memory clock buffers stand beside the
tree buffer whose feed they share, each within 1.5 um of it (the memory
clock change of ``cluster_memory_clock.rst`` put them there). The slew
is a repair buffer left driving 57 um of wire across both context
columns (52 fF, 422 ps).

The slew got a second repair round on the routes when the first leaves
slew violations; in trial tX that round ran and the route closed at 0
violations again. The drop got three attempts, none adopted:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - clock tree stage: buffers that share a tree buffer stand one strap
       pitch (5.4 um) apart along the row, towards their pins
     - detailed routing stopped at 20 to 40 violations (the buffers
       crowded the pin strips at the stack gaps)
   * - 2
     - clock tree stage: the same buffers on rows of their own, 1.08 um
       and 0.54 um apart (two trials, tV and tW)
     - detailed routing stopped at 21 to 42 violations in both
   * - 3
     - on the routed block (trial tX): the buffers moved 1.08 um apart on
       rows of their own, only their nets routed again
     - routed clean, but the router pushed a neighbouring net from 33 to
       118 um, and setup fell to -177.1 ps in the flow's report

The three show the same limit: at 52.7% this cluster routes only on
draws close to the one that closed, and any change to the clock tree
moves the routes as much as a new draw does. The drop of 1.126% on VDD
stays open with its cause, beside the cluster's own 1.0% budget; the sum
over both levels against 3% is in the sign-off records.

Not checked here
----------------

The routed figures above are the flow's. The sign-off run of this outline
is ``pea_cluster_signoff_4.rst``. Whether this outline routes on another
netlist (a changed RTL or another flow setting) is not known: tA shows that
a small change of the cells at the gap mouths decides it.
