Supply vias at the memories' pin edge
=====================================

The clean run at 3f98ad3 (run record "make signoff from a clean
checkout", section "Run at 3f98ad3") ended both tops in SIGNOFF FAIL on
16 drc markers of rule M4.S.2 (40 nm between M4 shapes), in two of the
eight cluster instances. They had been listed as a suspected fault of the
sign-off command's windows. This record gives what the markers are, why
only the top's run shows them, and the change to the cluster's grid.

What the markers are
--------------------

The markers sit at x = 71.452 and 71.487 um from the cluster's origin, at
y = 14.304 to 21.216 um (``u_cluster3``) and 63.072 to 69.984 um
(``u_cluster7``), every 2.304 um. Read from the cluster's GDS of that run
with a KLayout script that lists the M4, V4 and M5 shapes round each
marker:

* ``VIA_VIA45_1_2_58_58`` at (71.400, 14.304), a via from the VSS M5 strap
  at x = 71.34 to 71.46 down to an M4 supply bar of the PE3 context
  memory. Its M4 enclosure ends at x = 71.452.
* The M4 wire of that memory's ``rd_out[0]``, which starts on the pin at
  x = 71.487 (the pin is 71.487 to 71.511 by 14.304 to 14.328).

That is 35 nm, with 12 nm of overlap in y. The context memories of PE2 and
PE3 are mirrored (``FN``), so their pin edge is their east edge at x =
71.511, and the VSS strap of the M5 grid (offset 1.2 um, pitch 5.4 um)
crosses them 50 nm inside it. The grid puts an M4-M5 via wherever a strap
crosses a supply bar, and the memory's bars run to x = 71.463, 24 nm short
of its pins. Where a bar lies level with a signal pin, the via's
enclosure comes within 35 nm of the pin. The pins are 0.288 um apart and
the bars 0.768 um, so that happens every 2.304 um in the lower part of
the memory and more often in the upper part, where the pins are grouped
differently.

Why only the top's run shows them
---------------------------------

The shapes are in every instance, and in the cluster's own GDS. The two
runs see them differently:

* The sign-off command checks a die of more than 36 windows of 10 um on
  36 of them or a fifth, whichever is more: the cluster's run drew 36 of
  its 110 windows, the top's 230 of its 1,148. The top's draw took the
  pin edges of two instances only.
* The cluster's run takes the memories, which have no layout, as their
  LEF pins (its note: "black boxes with no layout, taken as their LEF
  pins"). Its draw did take the pin edge: window 1 holds the VSS bar at
  y = 14.304 um as one shape from x = 54.839 to 71.463 um, with the via's
  enclosure merged into it, so the via has no edge of its own there. The
  top's run gives no such note, and its window 203 holds the via's
  enclosure alone (x = 381.092 to 381.196 um) beside the wire, with no
  memory bar.

So in a layout with the memory's bars, the via's enclosure lies inside
the bar, and the spacing at the pin edge is the memory's own, from the end
of its bar to its pin (24 nm in the kit's abstract), which the via does
not change. The top's run checks the cluster cell without the memories'
bars and finds the enclosure 35 nm from the wire. The earlier reading,
that the markers followed the top's windows alone, was wrong; whether
the top's run should take the memories inside a hardened block as their
LEF pins is the sign-off command's matter and is not judged here.

Change
------

The grid now keeps supply vias out of the M4 spacing round every memory
signal pin: after ``pdngen`` the cluster's grid stage removes each supply
via whose M4 enclosure comes within 0.040 um (settings ``m4_spacing``) of
a memory signal pin on M4 (``clear_pin_edge_vias`` in the common setup)::

    clear_pin_edge_vias: removed 50 supply vias within 0.040 um of 1458 M4 signal pins

All 50 lie on the VSS strap at x = 71.4 um, 25 on each of the two mirrored
memories, at the end of a bar, 11 nm from it; every marker of the top's
run is among them. This is a loss of vias, not a move: each of those
memories has 55 VSS bars crossed by four VSS straps (centred at x = 55.2,
60.6, 66.0 and 71.4 um), 220 vias, of which 195 remain, and every bar
keeps at least three. The drop figures of the run below show what it
cost. Moving the strap grid off the pin edge, which would keep every
via, shifts the cluster's supply pins and every M5 strap, and was not
tried: it needs a new layout of the cluster and of the top's grid over
it, with the routing risk of the 53% outline, and did not fit the time
left.

No other memory's pin edge comes within reach of a strap: the unmirrored
context memories' pin edge (x = 22.071 um) is 0.67 um from the nearest
strap, the data memories' and the slot memory's 1.5 um or more.

Further draws of the cluster's drc
----------------------------------

To see whether the cluster's undrawn windows hide other faults, the drc
check alone ran three more times on the cluster of the run at 3f98ad3
(before the change), with ``--seed`` 1, 2 and 3, each with its own
``--out`` and ``-j 4``. Each drew 36 windows; all three passed::

    SIGNOFF PARTIAL pea_cluster (not signed off): 1 passed; not run: ...
    note: 12728 markers lie in 9 rules that stock blocks break too, and are not judged   (seed 1)
    note: 12505 markers lie in 9 rules that stock blocks break too, and are not judged   (seed 2)
    note: 13620 markers lie in 9 rules that stock blocks break too, and are not judged   (seed 3)

How many of the 110 windows the four draws cover together was not
counted; draws overlap, so it is fewer than 144, and the check of the
whole cell stays a sample.

The rebuilt layouts
-------------------

The clean run at 7ee7f95 (run record "make signoff from a clean
checkout", section "Run at 7ee7f95") laid the cluster out again with the
change. Against the run at 3f98ad3:

* The cluster's placement and signal routing are the same bit for bit
  (the ``COMPONENTS`` and ``NETS`` sections of ``final.def`` have the
  same checksums), and the router's violation counts ran the same pass
  for pass; its ``SPECIALNETS`` lack the 50 vias and nothing else. The
  Liberty views and the LEF abstract are byte for byte the same, and so is
  the top's ``final.def``.
* The cluster's drop is unchanged to the sign-off command's five digits:
  VDD 0.75086%, VSS 0.52886% (at most 1%), worst VSS spot still the clock
  buffer ``clock_memory2652`` at (20.682, 84.24), far from the two
  memories.
* Both tops' drc checks pass on the same 230 windows that had shown the
  markers::

      PASS  drc          3 of 3 items passed, 4762 s
              note: the deck ran on 230 of the die's 1148 windows; --seed draws others
              note: 396809 markers lie in 13 rules that stock blocks break too, and are not judged

  and every level of A0 and B0 ends in SIGNOFF PASS.
