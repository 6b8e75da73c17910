Cluster resize trial, not adopted yet
=====================================

This record comes from a trial whose scripts the repository has not
taken: the cluster keeps the 95.742 by 102.6 um outline, and its routed
utilization (48.9%) stays open. The trial found an outline that routes at
52.0%, but only on one placement draw out of those tried, and with setup
down to +4.55 ps, while the cluster netlist was changing at the same
time (input port buffers and the scan enable tree), which makes the draw a
new one. The outline is to be taken again on the current netlist.

The text below is the trial's own record, with its figures.


The routed cluster of 95.742 by 102.6 um came out at 48.9% utilization,
below the 53 +/- 3% of the specification, because it grew 16% from
placement to the routed block and not the 25% it had been sized for. We
shrank it to 93.636 by 101.52 um and fixed the supply grid, which reached
past the die. The resized cluster routes clean at 52.0%, with setup met at
SS and hold at FF.

.. (picture of the trial not kept on main)


Outline
-------

At 16% growth, 53% asks for about 5,110 um2 of core less memories, some
400 um2 less than the old outline's 5,539 um2. The outline has four free
dimensions: the south band, the stack gap, the two PE bays and the centre
column. We tried each at placement and global route before routing any of
them.

The congestion maps of the old outline had their peaks in the stack gaps
of the context columns and at the foot of the centre column, where the
switch sits and everything that crosses a context column below its
memories passes. Taking the whole 400 um2 out of one dimension failed
every time:

* A 12.1 um south band (die 98.28 um tall) moved the peak to the foot of
  the centre column, and the global route ended with 173 gcell edges short
  of tracks.
* Narrower bays cannot go below about 13.5 um, since the B0 room (5.4 um)
  must fit between the pin strips of the data and context memories. At
  12.6 um the floorplan found no room.
* An 11.7 um centre column left the PEs that spill out of their bays no
  room but the band, and the global route ended with 610 edges short, at
  182% at the foot of the column.

Sharing the cut among the dimensions could route globally, but every such
outline read 131% to 146% at its tightest, with 6.9% to 8.4% of the die
over what detailed routing can fill, against 141% and 4.7% for the old
outline.
Outlines a few tenths of a micron apart swung between a clean global
route and overflow, so the figures were mostly telling us about the draw
of the placement, not about the outline.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Bays, centre, band (um)
     - Placement: tightest, die over 100%
     - Global route
   * - 95.742 x 102.6 (old)
     - 14.8, 16.0, 16.4
     - 126%, 3.3%
     - 141%, 4.7%, WNS -349 ps
   * - 95.742 x 98.28
     - 14.8, 16.0, 12.1
     - 139%, 9.7%
     - overflow (144%, 11.7%)
   * - 91.422 x 102.6
     - 12.6, 16.0, 16.4
     - no B0 room
     -
   * - 91.422 x 102.6
     - 14.8, 11.7, 16.4
     - 150%, 8.3%
     - overflow (182%, 10.3%)
   * - 93.582 x 100.44
     - 13.7, 16.0, 14.3
     - 138%, 5.2%
     - 146%, 7.4%, WNS -748 ps
   * - 94.338 x 100.44
     - 14.1, 16.0, 14.3
     - 138%, 4.7%
     - 144%, 8.4%, WNS -559 ps
   * - 94.338 x 100.98
     - 14.8, 14.6, 14.8
     - 139%, 5.3%
     - 136%, 7.1%, WNS -351 ps
   * - five neighbours of the last, about 0.5 um off
     -
     - 134% to 137%
     - overflow in four
   * - 95.742 x 102.6, two other draws
     - 14.8, 16.0, 16.4
     - 137% to 141%
     - overflow; 143%, 6.9%

The old outline itself overflowed on one of two other draws, so its clean
route was a good draw as well.

Supply grid
-----------

The rails of the south and north rows lay on the die edge, half outside
it. pdngen ran the M5 straps 9 nm past the edge to cover them and put via
stacks on them that reached up to 23 nm past it, and the M5 supply pins of
the LEF followed the straps out. The core now stops one row short of both
edges, the memories stand from the top of the core, the M5 straps run from
edge to edge (``-extend_to_boundary``), and each supply pin is made anew
from its net's M5 straps. ``check_floorplan.tcl`` now fails on any supply
shape past the die. It counted 200 on the old layout (94 vias, 36 M5
straps, 30 M3 shapes, 4 M1 rails and 36 pin boxes) and counts none now::

    pass supply shapes inside the die
    pass routing layers up to M5, 36 supply pins

The core is now the die less two rows, and utilization is taken over that
core, which costs the old outline 52 um2 of core.

Placement draw
--------------

With the two rows gone the default draw changed on every outline, and the
routes showed what the global route had hinted at. Three outlines taken
through detailed routing ended with 1,090 to 1,781 violations, nearly all
at the foot of the centre column, where vertical wires filled M3 to 95%.
In each of them PE0 filled the whole west bay, and PE1 and part of the
switch went up into the centre column. In the draws that route, PE0 spills
into the centre column above the stack gap and PE1 into the band, as in
the old routed block.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Draw
     - Global route
     - Router violations
   * - 95.742 x 102.6
     - default
     - 137%, 7.4%
     - 1,090
   * - 94.338 x 100.98, centre 14.6
     - default
     - 134%, 7.0%
     - 1,781
   * - 93.636 x 101.52, centre 15.3
     - default
     - 135%, 8.0%
     - 1,386
   * - 93.636 x 101.52, centre 15.3
     - 2 to 10
     - overflow in two, 5.7% to 8.7% of the die over 100% in the rest
     - not routed
   * - 93.636 x 101.52, centre 15.3
     - 6
     - 133%, 5.7%
     - 0

We kept 93.636 by 101.52 um, the only one of three resized outlines
taken to global route on two draws that passed on both, and draw 6,
which had the lowest share of the die over 100% and the PEs placed as in
the old block. The
seed is ``place_seed`` in the settings.

Resized cluster
---------------

The PE bays are 14.09 um, the centre column 15.30 um and the south band
15.07 um below the context memories. The placed block reads::

    pass utilization 45.2% placed, 51.9% expected routed (growth 1.15)

and the routed one::

    [INFO DRT-0199]   Number of violations = 0.
    final: 0 routing violations, 0 wiring faults
    pass utilization 52.0% routed

The growth from placement to the routed block was 15% (2,335 to
2,690 um2), close to the old block's 16%, and the settings now hold the
placed block to 1.15. Global route read setup at -985 ps before repair and
-861 ps after it, and the repair on the extracted routes brought it from
-464 ps to +4.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 95.742 x 102.6 um
     - 93.636 x 101.52 um
   * - Core less memories
     - 5,539 um2
     - 5,172 um2
   * - Standard cell area with taps, placed and routed
     - 2,342 and 2,710 um2
     - 2,335 and 2,690 um2
   * - Utilization, placed and routed
     - 42.3% and 48.9%
     - 45.2% and 52.0%
   * - Global route, tightest and die over 100%
     - 141%, 4.7%
     - 133%, 5.7%
   * - Router violations, wire faults
     - 0, 0
     - 0, 0
   * - Setup WNS, TNS at SS
     - +26.1 ps, 0
     - +4.6 ps, 0
   * - Hold WNS, TNS at FF
     - +10.4 ps, 0
     - +10.2 ps, 0
   * - Setup WNS at FF, hold WNS at SS
     - +272.5 ps, +29.9 ps
     - +251.1 ps, +36.7 ps
   * - Worst setup path
     - ``load_data[38]`` to PE1's data memory
     - ``ol_in_data[3]`` to ``ol_out_data[3]``
   * - Cells without taps and fill
     - 19,277, 2,140 taps
     - 19,038, 2,119 taps, 61,075 fill
   * - Hold buffers, SLVT cells
     - 3,107, 976 (5.1%)
     - 3,046, 909 (4.8%)
   * - Register insertion delay at SS, skew
     - 270 to 287 ps (mean 276), 17 ps
     - 241 to 258 ps (mean 248), 17 ps
   * - Register insertion delay at FF, skew
     - 137 to 162 ps (mean 147), 25 ps
     - 126 to 146 ps (mean 136), 20 ps
   * - Supply shapes past the die
     - 200
     - 0

The memories are clocked at 257 to 267 ps at SS and 137 to 144 ps at FF.
The floorplan check of ``final.def``, the chains check (20 chains of 130 to
133 flops) and the equivalence proof of the routed netlist pass, and the
LEF abstract holds no shape outside its 93.636 by 101.52 um outline.

Not checked
-----------

Sign-off was not run, for the same two lists of open items as before. The
worst setup paths are now the offload and east link inputs, which cross
the die from the east edge, with only 4.6 ps to spare, and the repair on
the extracted routes left about five nets that crosstalk may push past
sign-off's tables (1.5 on the old block). The clock reaches the registers
28 ps earlier than before, which the top's clock balance has to follow.
The top has not been laid out on the new outline; its cluster pitch and
die follow the cluster's width. The draw that routes is a property of
this netlist, and a changed netlist (the B0 change, for one) may need
another draw.

Second attempt on the signed-off flow
-------------------------------------

The same outline (93.636 by 101.52 um, centre column 15.298 um, core one
row short of the south and north edges, placement draw 6) was taken again
on the flow that signed the cluster off, with the input buffers, the scan
enable tree and the tree buffers on the ground straps, on 6 threads in a
build of its own. Placement estimated 70% of its area in use and the
global route ended with no overflow, but detailed routing did not close:
after the first passes fell from 3,753 to 40 violations, 83 passes in all
left it between 8 and 20, with a new rise of 100 to 580 at every restart.
The run was stopped there, sign-off was not run, and the outline stays at
95.742 by 102.6 um with 48.9% routed utilization. The input buffers, the
scan enable tree and the moved tree buffers together add cells in the bays
and at the foot of the centre column, where the first attempt already had
the least room; this draw no longer routes.
