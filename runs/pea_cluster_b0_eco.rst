B0 ECO on the routed cluster
============================

B0 closes a predicated data memory write when the PE's compare flag is
clear. ``make b0-eco`` makes the change on A0's routed cluster
(``build/pea_cluster/final.odb``) and writes the result to
``build/pea_cluster_b0/``. The figures below are from the clean
``make signoff`` run (``make_signoff.rst``), on the 93.582 x 100.44 um
cluster (19,290 cells and 2,112 taps, setup +7.4 ps and hold +1.8 ps in
the flow's own report).

Each PE gets three cells in its B0 room: the flop ``write_allowed_s2``, a
NAND2 of ``rd_out[63]`` and the flag's QN in front of it, and an OR2 of the
two flops' QN outputs, ``~dm_we_s2 | ~write_allowed_s2``, which takes the
place of ``dm_we_s2``'s QN for every reader but the scan path. That reader
leads to ``dm_we_s3`` behind its synchronous reset, so ``dm_we_s3`` loads
``dm_we_s2 & write_allowed_s2``. The flop sits on the clock leaf of
``dm_we_s2`` and follows it in its scan chain.

.. list-table::
   :header-rows: 1

   * - PE
     - Clock leaf
     - Chain
   * - 0
     - ``clknet_leaf_113__0336_``
     - 16
   * - 1
     - ``clknet_leaf_90__0336_``
     - 10
   * - 2
     - ``clknet_leaf_67__0336_``
     - 16
   * - 3
     - ``clknet_leaf_61__0336_``
     - 10

The script's counts (``reports/eco_b0/eco.txt``)::

    cells added 12
    cells moved 0
    cells resized 0
    cells removed 0
    nets rerouted 32 (wires removed by the ECO)
    fill removed 0, added 3928
    cells added or moved 12 (at most 150)
    new paths: worst setup slack 25.03 ps, worst hold slack 11.53 ps

The ECO, detailed route included, takes under a minute. The B0 chain list
holds 2,615 flops, four more than A0's.

Gate at the end of the wire
---------------------------

The first form of the script put an AND2 in the room in front of
``dm_we_s3``'s D pin, with an inverter after the flop. On the resized
cluster ``dm_we_s3`` stands about 30 um from the room, and the path from
the reset register into ``dm_we_s3`` already had only a few ps of setup in
A0 (eight hold buffers in front of the pin). The gate driving that wire
made it miss by far, and the script stopped before writing anything::

    eco_b0: new paths, worst setup slack -229.42 ps, worst hold slack -102.65 ps
    Error: eco_b0.tcl, 372 eco_b0: a new path misses timing, see build/pea_cluster_b0/reports/eco_b0/eco_paths.txt

The gate now stands ahead of the wire, on ``dm_we_s2``'s side, where
``dm_we_s2`` itself has time to spare, and the reset path into
``dm_we_s3`` is untouched. That also saves the inverter.

First try and fix
-----------------

The first version cut the chain at the next element's scan input. In PE3
that input sat behind a hold buffer (``hold6856``), which then fed the new
flop instead, and the next element (``dst_s4[2]``, on a clock leaf 24 ps
later) took the bit straight from the new flop::

    pe[3].u_pe.write_allowed_s2$_DFF_P_ -> pe[3].u_pe.dst_s4[2]$_DFF_P_/SI   hold 8.89 ps (fast)

That was under the flow's 10 ps hold margin. The script now follows the
scan path back from the next element through buffers and cuts it where it
leaves ``dm_we_s2``, so the new flop takes its bit from ``dm_we_s2`` on
the same leaf and the hold buffers stay in front of the next element. The
same path then read 22.3 ps, and the worst new hold path 14.6 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Cells placed (sign-off ``placed_cells``)
     - 19,304
     - 19,320
   * - Flow setup, extracted (worst of SS and FF)
     - +26.71 ps
     - +26.72 ps
   * - Flow hold at FF
     - +10.09 ps
     - +10.09 ps
   * - Sign-off setup
     - +76.4 ps
     - +77.0 ps
   * - Sign-off hold
     - +14.3 ps
     - +14.3 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Clock skew at SS (registers)
     - 31.0 ps
     - 31.1 ps

A0's sign-off figures are those of the cluster's fourth whole sign-off run.

Equivalence, with ``scan_en`` and ``scan_mode`` held at 0:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - Verdict
   * - B0 ``final.v`` (``make b0-equivalence``)
     - patched RTL
     - EQUIVALENT
   * - A0 ``final.v`` (``make equivalence PROOF_STAGE=final``)
     - A0 RTL
     - EQUIVALENT
   * - B0 ``final.v``
     - A0 RTL
     - NOT-EQUIVALENT, as it should be

``make eco-flops`` passes for all four flops, ``make check-chains`` on
B0's DEF and chain list holds every chain rule (128 to 134 flops, 2,615
in all), and ``make scan-shift-pea_cluster_b0`` shifts all 20 chains,
chains 9, 11, 15 and 16 one flop longer than in A0.

Sign-off
--------

The whole run of ``signoff/pea_cluster_b0.toml`` was made with a stand-in
design description in the build folder, which names the patched RTL and
A0's unchanged testbench, since the B0 description and bench were not
there yet. It was made twice, with the same verdict, the second time on
the GDS that the committed script and rules give::

    PASS  frozen       7 of 7 items passed, 121 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  rtl          6 of 6 items passed, 508 s
    PASS  slack        36 of 36 items passed, 711 s
    PASS  drc          3 of 3 items passed, 1225 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 9823.1 (at most 9400) [open: the B0 cluster keeps the A0 outline ...]
    SIGNOFF FAIL pea_cluster_b0 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record; open: goals

Layout, timing, power, IR drop, DRC, LVS and both logic comparisons pass,
as do the goals on cells added (16), moved (0) and their sum. The
outline goal fails as it does for A0 and stands in ``signoff/pending``.
The bench fails ``load_run_offload`` and ``predicate``, because A0's bench
expects every predicated write to land, and coverage, mutants and the
gate-level runs fail with it. The record check wants a row of a run with
``--record``.

Not checked
-----------

The B0 bench (``+test=predicate_b0``) has not run, and the B0 top
(``signoff/pea_top_b0.toml``, ``make b0-top-gds``) was not built, since
no routed A0 top was at hand. The top's B0 configuration was only run
early, on the top's synthesized netlist with the B0 cluster's timing
views, where its constraint checks pass (``constrained``, ``exceptions``
and ``sdc``, 43 items).

On the cluster of the clean run at 3f98ad3
------------------------------------------

The sections above describe earlier A0 databases. In the clean
``make signoff`` run at commit 3f98ad3 the ECO stage ran on the A0
cluster whose detoured clock net is fed again, and gave::

    eco_b0: PE 0, pe\[0\].u_pe.write_allowed_s2$_DFF_P_ on clknet_leaf_113__0336_, chain 16 after pe\[0\].u_pe.dm_we_s2$_SDFF_PP0_
    eco_b0: 0 routing violations, 0 wiring faults
    eco_b0: new paths, worst setup slack 57.85 ps, worst hold slack 11.58 ps
    eco_b0: 12 cells added, 0 moved, 0 resized, 0 removed, 32 nets rerouted

The B0 cluster's sign-off run passed, its bench with
``+test=predicate_b0``, its frozen rules and its goals included, and so
did its ``--release`` run::

    SIGNOFF PASS pea_cluster_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_cluster_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The "Not checked" section above is superseded for the bench and the B0
top; the B0 top's figures are in the run record "Whole sign-off from a
clean clone", section "Run at 3f98ad3".
