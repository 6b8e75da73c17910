Runs
====

.. image:: pea_cluster_place.png
   :width: 320

.. image:: pea_cluster_final.png
   :width: 320

The placed cluster (memories in blue, standard cells in orange, taps in
grey, the four B0 rooms in red outline) and the routed cluster (M2 to M5,
with the memories left empty but for the M5 straps).

Every run that decided something is listed here, failed ones too, with a
record beside this file. Slacks are setup slacks at the slow corner (SS,
0.63 V, 100 C) with the constraints in ``constraints/``. Before the clock
tree the clocks are ideal, hold is not judged, and placement slacks rest on
wires estimated from the placement, timed as sign-off will time them.
From the clock tree on, clocks are propagated, both corners are timed,
setup is the worst of SS and FF and hold is taken at FF (0.77 V, 0 C); the
routed block is timed on extracted parasitics.
Synthesis slacks are the synthesis tool's own estimate of the layout. Areas are standard cells with taps,
without the memories (4,283.7 um2 at four PEs). Cell counts leave out the
memories and, for placements, the taps, which are given apart. The memory
views are typical only, so every slack that involves a memory is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow (global route)
     - DRC
     - Area (um2)
     - Cells
   * - `Synthesis, NUM_PE = 4 <synthesis_first.rst>`_
     - synth
     - +3
     - 0
     - not judged
     -
     -
     - 1,897
     - 14,006
   * - `Synthesis, NUM_PE = 3 <synthesis_first.rst>`_
     - synth
     - +4
     - 0
     - not judged
     -
     -
     - 1,444
     - 10,381
   * - `Synthesis of the top <synthesis_first.rst>`_
     - synth
     - -39
     - not reported
     - not judged
     -
     -
     - 5,875
     - 37,123
   * - `Cluster first cut, 127.98 x 97.2 um <cluster_first_cut.rst>`_
     - place
     - +72.3
     - 0
     - not judged
     - 0 (2.7% of the die over 100%)
     - not routed
     - 2,355
     - 15,334 and 2,429 taps
   * - `Cluster at 100.98 x 97.2 um <cluster_outline.rst>`_
     - place
     - +47.1
     - 0
     - not judged
     - 37 gcell edges (9.0% over 100%)
     - not routed
     - 2,345
     - 15,347 and 2,084 taps
   * - `Same, routability-driven at density 0.47 <cluster_outline.rst>`_
     - place
     - +56.3
     - 0
     - not judged
     - 0 (7.9% over 100%)
     - not routed
     - 2,350
     - 15,380 and 2,084 taps
   * - `Cluster at 96.66 x 101.52 um <cluster_outline.rst>`_
     - place
     - +73.6
     - 0
     - not judged
     - 0 (5.4% over 100%)
     - not routed
     - 2,347
     - 15,309 and 2,119 taps
   * - `Cluster at 95.742 x 102.6 um, 2.16 um stack gap <cluster_outline.rst>`_
     - place
     - +101.6
     - 0
     - not judged
     - 0 (3.3% over 100%)
     - not routed
     - 2,342
     - 15,332 and 2,140 taps
   * - `Trial cluster, NUM_PE = 3, same outline <synthesis_first.rst>`_
     - place
     - +28.7
     - 0
     - not judged
     - 0 (2.7% over 100%)
     - not routed
     - 1,801
     - 11,345 and 1,978 taps
   * - `Floorplan check on a moved pin <check_floorplan_pin_moved.rst>`_
     - check
     -
     -
     -
     -
     -
     -
     - failed as it should
   * - `Scan chains stitched by location <cluster_scan_chains.rst>`_
     - stitch
     - +55.8
     - 0
     - not judged
     -
     - not routed
     - 2,343
     - 15,350 and 2,140 taps
   * - `Clock tree, memories on the nearest leaf <cluster_clock_tree.rst>`_
     - cts
     - +1.7
     - 0
     - +9.7
     -
     - not routed
     - not kept
     - not kept
   * - `Clock tree, a buffer for each memory clock pin <cluster_clock_tree.rst>`_
     - cts
     - +0.1
     - 0
     - +1.4
     -
     - not routed
     - not kept
     - not kept
   * - `Same, tree buffers at most 40 um apart <cluster_clock_tree.rst>`_
     - cts
     - +44.2
     - 0
     - +0.1
     -
     - not routed
     - 2,606
     - 18,200 and 2,140 taps
   * - `Placement with a region for each half's PEs <cluster_route.rst>`_
     - place
     - -608.3
     - not kept
     - not judged
     - 0 (22.5% over 100%)
     - not routed
     - not kept
     - not kept
   * - `Global route of the cluster <cluster_route.rst>`_
     - global_route
     - -349.2
     - -10,237
     - -12.1
     - 0 (4.7% over 100%)
     - not routed
     - 2,677
     - 18,989 and 2,140 taps
   * - `Detailed route trial, same global route <cluster_route.rst>`_
     - route
     - not read
     - not read
     - not read
     - 0
     - 0
     - 2,677
     - 18,989 and 2,140 taps
   * - `Routed cluster <cluster_route.rst>`_
     - final
     - +26.1
     - 0
     - +10.4
     - 0
     - 0
     - 2,710
     - 19,277, 2,140 taps and 73,159 fill
   * - `Floorplan check of the routed cluster <cluster_route.rst>`_
     - check
     -
     -
     -
     -
     -
     -
     - failed on utilization (48.9%)
   * - `Top clock tree on the cluster's placed views <pea_top_clock_tree.rst>`_
     - cts
     - -163.6
     - -16,948
     - 4,953 hold buffers
     -
     -
     -
     -
   * - `Top clock tree, routed cluster views, SLVT trunk <pea_top_clock_tree.rst>`_
     - cts
     - -165.3
     - -2,900
     - 4,617 hold buffers
     -
     -
     -
     -
   * - `Top clock tree, one leaf a unit <pea_top_clock_tree.rst>`_
     - cts
     - -155.5
     - -1,801
     - 3,260 hold buffers
     -
     -
     -
     -
   * - `Top clock tree, latch at the end of chain 31 <pea_top_clock_tree.rst>`_
     - cts
     - -196.1
     - -11,579
     - 3,288 hold buffers
     -
     -
     -
     -
   * - `Top clock tree, east reset on its own repeaters <pea_top_clock_tree.rst>`_
     - cts
     - -104.2
     - -791
     - 3,193 hold buffers
     -
     -
     -
     -
   * - `Top clock tree, fastest flop at the end of chain 31 <pea_top_clock_tree.rst>`_
     - cts
     - -30.8
     - -39.6
     - +0.1
     -
     -
     - 8,112
     - 49,005 and 9,385 taps
   * - `Top global route, trunk on M4 <pea_top_route.rst>`_
     - global_route
     - -56.3
     - -1,025
     - +1.1
     - 0
     -
     -
     -
   * - `Top global route, trunk on M6 and M7 <pea_top_route.rst>`_
     - global_route
     - -8.6
     - -34.7
     - +1.9
     - 0 (929 gcell edges in the first routes)
     -
     - 9,172
     - 61,755 and 9,385 taps
   * - `Routed top <pea_top_route.rst>`_
     - final
     - +0.9
     - 0
     - +9.3
     - 0
     - 0
     - 9,222
     - 62,471, 9,385 taps and fill
   * - `Flat timing of the array, SS <pea_top_flat_timing.rst>`_
     - flat timing
     - +23.3
     - 0
     - +36.0 (skew 51.4)
     -
     -
     -
     -
   * - `Flat timing of the array, FF <pea_top_flat_timing.rst>`_
     - flat timing
     - +272.2
     - 0
     - +10.2 (skew 35.1)
     -
     -
     -
     -
   * - `Flat timing on wrong parasitics <pea_top_flat_timing.rst>`_
     - flat timing
     -
     -
     -
     -
     -
     -
     - failed as it should
   * - `Power grids, cluster and top <power_grid.rst>`_
     - power grid on the routed layouts
     -
     -
     -
     -
     -
     -
     - drop: cluster 0.73 / 0.40%, top at bumps 1.69 / 1.89% (VDD / VSS)
   * - `Sign-off fixes, 10 nm M2 caps on the grid's V1 <pea_cluster_signoff_fixes.rst>`_
     - final
     - -129.4
     - -1,417
     - -9.2
     - 0 (4.5% over 100%)
     - 21
     - not kept
     - not kept
   * - `Sign-off fixes: scan enable tree, input buffers, 6 nm M2 caps <pea_cluster_signoff_fixes.rst>`_
     - final
     - +10.2
     - 0
     - +10.0
     - 0 (3.9% over 100%)
     - 0
     - 2,712
     - 19,336, 2,140 taps and 72,949 fill
   * - `Cluster sign-off, third whole run <pea_cluster_signoff_3.rst>`_
     - sign-off
     - +67.5
     - 0
     - +14.2
     - 0
     - 0
     -
     - open on the drop (1.071% VSS)
   * - `Cluster sign-off, fourth whole run: memory and tree clock buffers on the ground straps <pea_cluster_signoff_3.rst>`_
     - sign-off
     - +76.4
     - 0
     - +14.3
     - 0
     - 0
     -
     - 19,304 and 2,140 taps; SIGNOFF PASS
   * - `Cluster resize, second attempt <cluster_resize_trial.rst>`_
     - route
     -
     -
     -
     - 0
     - 8 to 20, stopped
     - not kept
     - not kept
   * - `Top rebuilt on the bump-fed grid <pea_top_signoff_2.rst>`_
     - final
     -
     -
     -
     - 0
     - 0
     -
     - 62,482
   * - `Flat timing of the rebuilt array, SS <pea_top_signoff_2.rst>`_
     - flat timing
     - +79.1
     - 0
     - +39.9 (skew 69.4)
     -
     -
     -
     -
   * - `Flat timing of the rebuilt array, FF <pea_top_signoff_2.rst>`_
     - flat timing
     - +287.1
     - 0
     - +11.1 (skew 46.9)
     -
     -
     -
     -
   * - `B0 bench run, both levels <b0_bench.rst>`_
     - bench on the B0 RTL
     -
     -
     -
     -
     -
     -
     - 12 of 12 runs pass at each level
   * - `Cluster view against flat timing, SS and FF <abstract_against_flat.rst>`_
     - timing comparison
     - +26.5 with the view, +103.1 flat
     -
     - +25.2 with the view, +46.6 flat
     -
     -
     -
     -
   * - `B0 ECO on the routed cluster <pea_cluster_b0_eco.rst>`_
     - eco (final)
     - +26.7
     - 0
     - +10.1
     -
     - 0
     - 2,710
     - 19,320, 2,140 taps and 77,089 fill
   * - `Routed top before the buffer changes <pea_top_buffers.rst>`_
     - final
     - -32.5
     - -169.6
     - +9.98
     - 2 edges after repair
     - 0
     - 9,226
     - 62,490
   * - `Routed top without crosstalk buffering <pea_top_buffers.rst>`_
     - final
     - -20.9
     - -50.6
     - +2.65
     - 3 edges after repair
     - 0
     - 8,366
     - 51,711
   * - `Routed top, hold repaired from the global route on <pea_top_buffers.rst>`_
     - final
     - -21.9
     - -55.7
     - +2.44
     - 1 edge after repair
     - 0
     - 8,198
     - 49,414
   * - `Flat timing of that array, SS and FF <pea_top_buffers.rst>`_
     - flat timing
     - +68.7
     - 0
     - +3.6 at FF (skew 60.4 at SS, 45.0 at FF)
     -
     -
     -
     -
   * - `Whole sign-off of A0, top configuration missing <checks_bad_inputs.rst>`_
     - make signoff, failed as it should
     - +79.1 (flat)
     - 0
     - +11.1 (flat, skew 69.4 and 46.9)
     -
     -
     -
     -
   * - `Memory clocks one tree level up, 95.742 x 102.6 um <cluster_memory_clock.rst>`_
     - cts
     - not judged
     -
     - hold buffers 2,666 to 2,000
     -
     -
     -
     - 936 hold buffers in front of memory inputs (1,468 before)
   * - `Outline trials tA to tO toward 9,400 um2 <cluster_outline_53.rst>`_
     - global or detailed route
     -
     -
     -
     - 134% to 147% tightest; overflow in tC, tG, tJ, tK
     - 20 to 48 left in the trials that were routed and stopped
     -
     -
   * - `Cluster at 93.582 x 100.44 um, trial tN (commit 1e03c70) <cluster_outline_53.rst>`_
     - final
     - +7.3 (flow)
     - 0
     - +1.7 (flow)
     - none; 139% tightest, 7.4% of the die over 100%
     - 0
     - 2,698 (52.7%)
     - 19,290 and 2,112 taps
   * - `First sign-off of the resized cluster (commit 1e03c70) <cluster_outline_53.rst>`_
     - sign-off
     - +65.5
     - 0
     - +14.5
     -
     - pass
     - 2,636 (sign-off's count)
     - FAIL: VDD drop 1.126%, one slew 0.424 ns
   * - `VDD drop attempts 1 to 3 <cluster_outline_53.rst>`_
     - route or final
     - -177.1 (flow) in attempt 3
     -
     -
     -
     - 20 to 42 left in attempts 1 and 2
     -
     -
   * - `Cluster with a second repair round, trial tX <cluster_outline_53.rst>`_
     - final, sign-off slack, electrical, ir
     - +65.6
     - 0
     - +14.5
     -
     - 0
     -
     - electrical passes; VDD drop 1.129%
   * - `make signoff from a clean clone, commit 0e7233d <make_signoff.rst>`_
     - sign-off, all four levels
     - cluster +65.6; top -29.2
     - 0 (cluster)
     - cluster +14.5; flat +7.8
     -
     - clusters pass
     - 2,637.6 (cluster)
     - clusters OPEN (VDD drop); tops FAIL (slack, VSS drop); flat skew 170.3 ps
   * - `Top bump grid at 34.56 um on the clean top, IR only <make_signoff.rst>`_
     - sign-off ir
     -
     -
     -
     -
     -
     -
     - FAIL: VSS drop 2.676% (2.439% at 33.84 um)
   * - `Top with a second VSS M6 strap on the cluster pins' middle, IR and slack only <pea_top_ir.rst>`_
     - final, sign-off ir and slack
     - -29.2
     -
     - +9.5
     -
     - 0
     -
     - VSS drop 1.841%, VDD 1.73%; sum with the cluster 2.970% (worst rails)
   * - `Top on cluster views from plain table delays, slack and electrical only <abstract_against_flat.rst>`_
     - final, sign-off slack and electrical
     - +44.5
     -
     - +8.2
     -
     -
     -
     - minimum period 1,013 ps in the view; view against flat passes (at most 0.3 ps optimistic)
   * - `Cluster, detoured clock net moved after the repair (dropped) <cluster_clock_detours.rst>`_
     - ECO stage on the routed cluster
     - -183.7
     -
     - -44.5
     -
     - 0
     -
     - registers' spread 75.5 ps at SS; hold buffers sized for the late clock
   * - `Cluster, detoured clock net fed by a twin before the repair <cluster_clock_detours.rst>`_
     - final, whole sign-off
     - +66.6
     - 0
     - +14.5
     -
     - 0
     -
     - spread 76.1 ps; flat skew 79.6 ps SS, 62.6 ps FF; VDD 0.75%; electrical FAIL (2 slew pins)
   * - `Cluster, the twin with a delay stage <cluster_clock_detours.rst>`_
     - final, whole sign-off
     - +65.5
     - 0
     - +14.5
     -
     - 0
     -
     - spread 45.2 ps; electrical passes; link net named as its buffer broke netlist reading
   * - `make signoff from a clean clone, commit 3f98ad3 <make_signoff.rst>`_
     - sign-off, all four levels
     - cluster +64.9; top +87.6
     - 0
     - cluster +14.5; top +10.1; flat +9.8
     -
     - clusters pass; top 16 markers (M4.S.2)
     - 2,644.4 (cluster)
     - clusters PASS, also with --release; A0 top FAIL (drc); flat skew 65.4 ps; IR sum 2.592%
   * - `Cluster drc, three more window draws (seeds 1 to 3) <cluster_pin_edge_vias.rst>`_
     - sign-off drc alone, cluster of 3f98ad3
     -
     -
     -
     -
     - pass, 36 windows each
     -
     - no marker; at the cluster the pin-edge vias merge into the memories' bars
   * - `make signoff from a clean clone, commit 7ee7f95 <make_signoff.rst>`_
     - sign-off, all four levels
     - cluster +64.9; top +87.6
     - 0
     - cluster +14.5; top +10.1; flat +9.8
     -
     - pass at all four levels
     - 2,644.4 (cluster)
     - all four SIGNOFF PASS, also with --release; 32 of 32 steps; 50 supply vias fewer at two memory pin edges, every figure as at 3f98ad3; release 1.0
   * - `make signoff from a clean clone, commit 80eaeb1 <make_signoff.rst>`_
     - sign-off, all four levels
     - cluster +64.9; top +87.6
     - 0
     - cluster +14.5; top +10.1; flat +9.8
     -
     - pass at all four levels
     - 2,644.4 (cluster)
     - all four SIGNOFF PASS; 34 of 34 steps; every recorded figure as at 7ee7f95; view check between path ends +1.4 ps

The 1 GHz grade
---------------

Runs of the grade (``GRADE=1ghz``). Slacks marked "sign-off" are the
sign-off command's; the others are the flow's own at its final stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Hold (ps)
     - Overflow (global route)
     - Notes
   * - `1.0 cluster timed at 1,000 ps <grade_1ghz_start.rst>`_
     - sign-off slack check
     - -10.8 sign-off (4 ends)
     - +14.5 sign-off
     -
     - PE register file write and accumulate loop
   * - `1.0 top timed at 1,000 ps <grade_1ghz_start.rst>`_
     - sign-off slack check
     - -23.4 sign-off (29 ends)
     - +10.1 sign-off
     -
     - port paths only; min_period of the 900 MHz cluster view
   * - `Cluster, RVT tree, memory gap 2.16 um <grade_1ghz_cluster.rst>`_
     - global route
     - +0.5 (cts)
     - -71.6 (cts)
     - 16 edges short
     - stopped
   * - `Cluster, SLVT tree, gap 2.16 um, five variants <grade_1ghz_cluster.rst>`_
     - global route
     -
     -
     - 14 to 56 edges short
     - grid, timing factors and a 2.70 um gap tried; all stopped
   * - `Cluster, SLVT tree, gap 3.24 um, grid at 0.912 um <grade_1ghz_cluster.rst>`_
     - sign-off
     - +70.9 sign-off
     - +14.6 sign-off
     - 0
     - 27 checks pass; ir fails (VDD 1.106%); 18,651 cells, SLVT 7.32%
   * - `Same, grid at 4.608 um <grade_1ghz_grid.rst>`_
     - sign-off
     - +26.0
     - +10.4
     - 0
     - every check but ir passes; VDD 1.72%
   * - `Same, grid at 4.464 um <grade_1ghz_grid.rst>`_
     - sign-off
     - +29.6
     - +8.4
     - 0
     - every check but ir passes; VDD 1.093%
   * - `Top on the 0.912 um cluster, timing factors on <grade_1ghz_top.rst>`_
     - sign-off slack check
     - -1.9 sign-off (2 ends)
     -
     - 0
     - 6,265 hold buffers
   * - `Top on the 4.608 um cluster, timing factors on <grade_1ghz_top.rst>`_
     - sign-off slack check
     - -50.8 sign-off (12 ends)
     -
     - 0
     - 5,120 hold buffers
   * - `Top on the 4.608 um cluster, timing factors off <grade_1ghz_top.rst>`_
     - sign-off slack check
     - +29.5 sign-off
     - +10.1 sign-off
     - 0
     - 1,814 hold buffers
   * - `B0 ECO on the 4.464 um cluster <grade_1ghz_b0.rst>`_
     - eco
     - +174.4 (new paths)
     - -0.07, then +10.65 with a delay buffer
     - 0
     - 12, then 16 cells added
   * - `Cluster, memory clock buffers in front of their memories <grade_1ghz_grid.rst>`_
     - sign-off slack, power and ir checks
     - +60.6 sign-off
     - +14.5 sign-off
     - 0
     - static drop 0.316%, all three pass; 2,358 hold buffers at the tree stage
   * - `make signoff GRADE=1ghz, working checkout at aff2277 <make_signoff.rst>`_
     - sign-off, all four levels
     - cluster +67.7; top +53.6 sign-off; flat +27.9
     - cluster +14.8; top +10.0; flat +6.0
     - 0
     - 26 of 34 steps; clusters fail ir (1.07%), tops ir (2.05%, 2.13%) and levels, ir sum 3.201%, view comparison fails
   * - `Top drc, two more draws on the 1.0 top <pea_top_drc_draws.rst>`_
     - sign-off drc alone
     -
     -
     -
     - seeds 1 and 2 pass, 230 windows each
   * - `View check compared between a path's ends <grade_1ghz_abstract.rst>`_
     - ``make abstract-against-flat``
     -
     -
     -
     - pass, largest difference +0.5 ps at SS and -0.1 ps at FF; a slow view given as the fast one fails
   * - `Grade top grid over the cluster pins <grade_1ghz_top_ir.rst>`_
     - power grid stage and solver
     -
     -
     -
     - 14 grid variants; the built one 1.89% on both rails (was 2.05% and 2.13%)
   * - `Top drc, two more draws on the grade's top <pea_top_drc_draws.rst>`_
     - sign-off drc alone
     -
     -
     -
     - seeds 1 and 2 pass, 230 windows each
   * - `make signoff GRADE=1ghz from a clean clone, commit 80eaeb1 <make_signoff.rst>`_
     - sign-off, all four levels
     - cluster +60.6; top +18.9 sign-off; flat +2.3
     - cluster +14.5; top +10.2; flat +10.5
     - 0
     - all four SIGNOFF PASS, also with --release; 34 of 34 steps after the A0 top's step, killed for lack of memory, ran again; IR sum 2.209%; skew 38.7 ps; release 1.1
   * - `1 GHz top, write readies gated by the core_clk synchronizer, a052ffb <register_side_repair.rst>`_
     - route
     - -354.2 (``s_axil_awready``)
     - -13.9
     - 0
     - the gate's clocked release is a core period against the 1,100 ps output budget
   * - `1 GHz top, the register side's own core_rst_n synchronizer, e54146e <register_side_repair.rst>`_
     - route
     - -18.3 (``scan_out[31]``)
     - +7.3
     - 0
     - chain 31's last hop timed against core_clk with the 20 ps of pin skew
   * - `1 GHz top, chain 31's ports from cfg_clk, 7f68932 <register_side_repair.rst>`_
     - sign-off slack and electrical checks
     - +25.0 route; +29.3 sign-off; flat +31.7
     - +7.3 route; +4.5 sign-off; flat +7.3
     - 0
     - both checks pass; 2,970 hold buffers; flat check seen to fail on two bad constraint files
   * - `900 MHz top, 7f68932 <register_side_repair.rst>`_
     - sign-off slack and electrical checks
     - +40.5 route; +87.5 sign-off
     - +5.2 route; +6.5 sign-off
     - 0
     - both checks pass; 6,658 hold buffers
   * - `Steps of make signoff, both grades, working checkout at 7f68932 <make_signoff.rst>`_
     - sign-off, all eight levels
     - top +87.5 (900 MHz), +29.3 (1 GHz); flat +78.0, +31.7
     - top +6.5, +4.5; flat +6.6, +7.3
     - 0
     - all eight SIGNOFF PASS; 34 of 34 steps in each grade; IR sums 2.587% and 2.207%
   * - `make signoff GRADE=1ghz from a fresh clone, commit 7f68932 <make_signoff.rst>`_
     - sign-off, all four levels
     - as the steps above
     - as the steps above
     - 0
     - all four SIGNOFF PASS, 34 of 34 steps, recorded figures equal; final DEFs equal byte for byte
   * - `make signoff from a fresh clone, commit 7f68932 <make_signoff.rst>`_
     - sign-off, all four levels
     - as the steps above
     - as the steps above
     - 0
     - all four SIGNOFF PASS, 34 of 34 steps, recorded figures equal; final DEFs equal byte for byte
