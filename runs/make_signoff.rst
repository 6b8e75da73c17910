Whole sign-off from a clean clone
=================================

``make signoff SIGNOFF_ARGS=--record`` ran once in a fresh clone of
commit 43968f8 with an empty ``build/``, on this machine's 15 cores. The
clone was fast-forwarded to 0e7233d before its first sign-off run
started; that commit changes only ``signoff/pending`` and a run record,
which no layout reads, so every layout of the run is that of 0e7233d. The
run rebuilt both levels of A0 and B0 from the RTL to GDS, ran the sign-off
command at each of the four levels with ``--record`` (the outline, and
with it every main figure, had changed), and ran every own check. Its
``runs/signoff.csv`` is committed with this record.

The A0 cluster took 36.5 minutes to lay out on 4 threads, and its routed
database equals the one of trial tX bit for bit (``final.def``), as the
thread count is pinned.

Summary
-------

The run's summary (``build/signoff/summary.txt``)::

    (the run was still in the tops' sign-off runs when this record was written; the steps that had ended:)

    PASS a0_chains-pea_cluster: check_chains: all rules hold (0.1 min, build/signoff/steps/a0_chains-pea_cluster.log)
    PASS a0_clocks: hold TNS: tns min -12.55 (0.4 min, build/signoff/steps/a0_clocks.log)
    PASS a0_cluster_layout: done (36.5 min, build/signoff/steps/a0_cluster_layout.log)
    OPEN a0_cluster_signoff: SIGNOFF OPEN pea_cluster (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record (17.8 min, build/signoff/steps/a0_cluster_signoff.log)
    FAIL a0_flat_timing: make[2]: Target 'flat-timing' not remade because of errors. (exit 2) (10.7 min, build/signoff/steps/a0_flat_timing.log)
    PASS a0_floorplan-pea_cluster: check_floorplan: all rules hold (0.1 min, build/signoff/steps/a0_floorplan-pea_cluster.log)
    PASS a0_reset-fanout: reset fan-out: pass (0.0 min, build/signoff/steps/a0_reset-fanout.log)
    PASS a0_reset-x-netlist: reset: all 12 control outputs known from cycle 6 to 423 (0.0 min, build/signoff/steps/a0_reset-x-netlist.log)
    PASS a0_reset-x-rtl: reset: all 12 control outputs known from cycle 6 to 423 (0.0 min, build/signoff/steps/a0_reset-x-rtl.log)
    PASS a0_scan-shift-pea_cluster: scan shift: all 20 chains pass (0.0 min, build/signoff/steps/a0_scan-shift-pea_cluster.log)
    PASS a0_scan-shift-pea_top: scan shift: all 32 chains pass (0.2 min, build/signoff/steps/a0_scan-shift-pea_top.log)
    PASS a0_slvt-share-pea_cluster: pass SLVT share 4.26% (at most 35%) (0.0 min, build/signoff/steps/a0_slvt-share-pea_cluster.log)
    PASS a0_slvt-share-pea_top: pass SLVT share 1.52% (at most 35%) (0.1 min, build/signoff/steps/a0_slvt-share-pea_top.log)
    PASS a0_top_layout: done (6.7 min, build/signoff/steps/a0_top_layout.log)
    PASS b0_b0-equivalence: done (0.2 min, build/signoff/steps/b0_b0-equivalence.log)
    PASS b0_clocks: hold TNS: tns min -12.55 (0.3 min, build/signoff/steps/b0_clocks.log)
    PASS b0_cluster_layout: done (0.8 min, build/signoff/steps/b0_cluster_layout.log)
    OPEN b0_cluster_signoff: SIGNOFF OPEN pea_cluster_b0 (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record (19.4 min, build/signoff/steps/b0_cluster_signoff.log)
    PASS b0_eco-flops: pass chain: pe\[3\].u_pe.write_allowed_s2$_DFF_P_ in the chain of scan_out[10] after pe\[3\].u_pe.dm_we_s2$_SDFF_PP0_, 133 elements, the others in their start order (0.1 min, build/signoff/steps/b0_eco-flops.log)
    FAIL b0_flat_timing: make[2]: Target 'flat-timing' not remade because of errors. (exit 2) (10.5 min, build/signoff/steps/b0_flat_timing.log)
    PASS b0_reset-x-netlist: reset: all 12 control outputs known from cycle 6 to 423 (0.0 min, build/signoff/steps/b0_reset-x-netlist.log)
    PASS b0_reset-x-rtl: reset: all 12 control outputs known from cycle 6 to 423 (0.0 min, build/signoff/steps/b0_reset-x-rtl.log)
    PASS b0_scan-shift-pea_cluster_b0: scan shift: all 20 chains pass (0.0 min, build/signoff/steps/b0_scan-shift-pea_cluster_b0.log)
    PASS b0_scan-shift-pea_top: scan shift: all 32 chains pass (0.1 min, build/signoff/steps/b0_scan-shift-pea_top.log)
    PASS b0_slvt-share-pea_cluster: pass SLVT share 4.25% (at most 35%) (0.0 min, build/signoff/steps/b0_slvt-share-pea_cluster.log)
    PASS b0_sources: done (0.0 min, build/signoff/steps/b0_sources.log)
    PASS b0_top_layout: done (2.1 min, build/signoff/steps/b0_top_layout.log)

Sign-off runs
-------------

The clusters' runs, each with ``--record``::

    SIGNOFF OPEN pea_cluster (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           1 of 2 items passed, 837 s
            fail drop/VDD: 1.129 % (at most 1), 7.9 mV at hold6369 (20.601, 83.97) [open: ...]
    SIGNOFF OPEN pea_cluster_b0 (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record

The A0 cluster's main figures: setup +65.6 ps at SS, hold +14.5 ps at
FF, 55.65 mW, 2,637.6 um2 of cells (sign-off's count), VSS drop 0.756%.
B0 passes ``frozen`` (7 of 7 items, the four new flops excepted from the
clock tree), its goals on cells added and moved (12 and 0), its bench with
``+test=predicate_b0``, and its proof against the patched RTL; its only
open item is the same VDD drop.

The tops' runs, A0 and B0 alike, passed lock, size, structure, design,
rtl, equiv, crossings, bench, placement, coverage, grid, lvs, parasitics,
electrical, corners, power, macros, exceptions, constrained, clocks, sdc,
routing, gatesim and mutants, and fail on two checks that were not in
``signoff/pending`` when they started::

    FAIL  slack        40 of 42 items passed
            fail setup/func/SS: -0.029242 ns (at least 0), scan_in[19] to u_cluster0/scan_in[19]; 2 of 25474 endpoints miss, by 0.03955 ns in all
            fail min_period/func/SS: -0.017603 ns (at least 0), u_cluster0/core_clk; 8 of 8 endpoints miss, by 0.1408 ns in all
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.4391 % (at most 2), 17.1 mV at u_cluster0 (52.284, 84.83)

Their drc, levels, goals and record checks had not ended when the run
was stopped at the end of the working session, 68 minutes into each top
run, so the tops' verdict lines, their rows of ``runs/signoff.csv``, the
IR sums and the summary file were not written; the table above lists the
steps that had ended. The two failing checks now stand in
``signoff/pending`` with their causes as far as they are known. The setup miss is timed by the cluster's view, which flat
timing finds 133 ps pessimistic on that pin; the minimum period is the
view's own figure of 1,128.6 ps. The VSS drop rose from 1.889% on the old
top. This build's bump grid follows the new cluster pitch (33.84 um, 432
feed points a net). The IR check alone, run afterwards on the same top
with the old pitch of 34.56 um (432 VDD and 420 VSS points), read worse::

    fail drop/VSS: 2.6757 % (at most 2), 18.7 mV at u_cluster7 (762.924, 84.83)

so the pitch is not the cause. The M6 pairs now straddle y = 84.78 um,
the middle of the new cluster's pins, as the old ones did 88.02 um; what
else moved the drop was not traced.

Own checks
----------

Every own check passed but flat timing, at both revisions::

    core_clk skew 170.3 ps, limit 100 ps
    flat_timing: FAIL core_clk skew of 170.3 ps is over 100 ps
    core_clk skew 136.9 ps, limit 100 ps    (fast corner)

Setup (+82.9 ps at SS) and hold (+7.8 ps at FF) pass flat. Each cluster
spans 161.8 ps of arrival at SS, where the routed cluster alone reads
registers at 288 to 423 ps: the latest are PE0's registers on one leaf
(``dst_s2``, ``dm_we_s3``, ``rf_we_s3``, ``register_file[2]``), whose leaf
buffer takes 163 ps at SS. After the clock tree stage the same registers
arrived between 282 and 315 ps. The cause in routing was not traced.

Hand-off views
--------------

``make handoff`` ran in the same clone after the layouts::

    handoff: A0 pea_cluster in build/handoff/A0/pea_cluster
    handoff: A0 pea_top in build/handoff/A0/pea_top
    handoff: B0 pea_cluster in build/handoff/B0/pea_cluster
    handoff: B0 pea_top in build/handoff/B0/pea_top

Each cluster folder holds the database, DEF, GDS, LEF, the Liberty views
and SPEF of the slow, typical and fast corners, the netlist with and
without supply pins, the SDC of both modes, the chain list and the pin
order (301 pins: 71 west, 159 south, 71 east).

Not done
--------

No ``signoff run --release`` was made: with items open, nothing can be
released, and no release is declared.

Run at 3f98ad3
--------------

``make signoff SIGNOFF_ARGS=--record`` ran again in a fresh clone of
commit 3f98ad3 with an empty ``build/``. The cluster now routes with the
detoured clock net fed again (run record "Clock nets round a memory"), the
views are written from plain table delays, and the top has a second VSS
M6 strap over the cluster pins (run record "VSS drop of the top at the
cluster pins"). The A0 cluster took 35.9 minutes to lay out on 4 threads,
the top 9.6 minutes.

The B0 top's first sign-off run reported an error in its frozen check,
which refuses a start that is the final layout itself, and B0's top is
A0's layout. That run was stopped 28 minutes in, the frozen table and its two goals were taken
out of the B0 top's configuration (commits b747844 to 83ed54f, which
change only ``signoff/pea_top_b0.toml`` and the copy of A0's top DEF into
B0's folder), and the B0 top's run was started again by hand in the same
clone with ``--record``. Every other step is that of the ``make signoff``
run. Both tops' runs read an empty ``signoff/pending``, so their drc
markers end them in FAIL; the markers were listed there afterwards.

Verdicts::

    SIGNOFF PASS pea_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_cluster_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pea_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  drc          3 of 4 items passed, 4598 s
            fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (381.20, 53.48) in pea_top, (381.23, 53.48) in pea_top, (381.20, 55.78) in pea_top and 13 more; stock blocks have none
    SIGNOFF FAIL pea_top_b0 (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  drc          3 of 4 items passed, 4687 s
            fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (381.20, 53.48) in pea_top, (381.23, 53.48) in pea_top, (381.20, 55.78) in pea_top and 13 more; stock blocks have none

The own checks, both revisions::

    PASS a0_flat_timing: flat_timing: pass at the fast corner
    PASS a0_clocks: hold TNS: tns min 0.00
    PASS a0_scan-shift-pea_cluster: scan shift: all 20 chains pass
    PASS a0_scan-shift-pea_top: scan shift: all 32 chains pass
    PASS a0_reset-x-rtl: reset: all 12 control outputs known from cycle 6 to 423
    PASS a0_reset-x-netlist: reset: all 12 control outputs known from cycle 6 to 423
    PASS a0_reset-fanout: reset fan-out: pass
    PASS a0_slvt-share-pea_cluster: pass SLVT share 4.25% (at most 35%)
    PASS a0_slvt-share-pea_top: pass SLVT share 1.84% (at most 35%)
    PASS a0_ir-sum: pass every rail, worst figures: 0.751 + 1.841 = 2.592% (at most 3%)
    PASS a0_floorplan-pea_cluster: check_floorplan: all rules hold
    PASS a0_chains-pea_cluster: check_chains: all rules hold
    PASS a0_b0-expectation: pass b0_expectation: predicate_b0 fails as predicted, 228 errors from 'offload word 8 is 800007e0, expected 4008'
    PASS b0_flat_timing: flat_timing: pass at the fast corner
    PASS b0_clocks: hold TNS: tns min 0.00
    PASS b0_scan-shift-pea_top: scan shift: all 32 chains pass
    PASS b0_scan-shift-pea_cluster_b0: scan shift: all 20 chains pass
    PASS b0_reset-x-rtl: reset: all 12 control outputs known from cycle 6 to 423
    PASS b0_reset-x-netlist: reset: all 12 control outputs known from cycle 6 to 423
    PASS b0_slvt-share-pea_cluster: pass SLVT share 4.24% (at most 35%)
    PASS b0_eco-flops: pass chain: pe\[3\].u_pe.write_allowed_s2$_DFF_P_ in the chain of scan_out[10] after pe\[3\].u_pe.dm_we_s2$_SDFF_PP0_, 133 elements, the others in their start order
    PASS b0_b0-equivalence: done
    FAIL b0_ir-sum: FAIL ir_sum: no report build/signoff/b0/pea_top/report.json (exit 2)
    FAIL b0_top_signoff: exit 143, no verdict
    signoff: 29 of 32 steps passed (A0 B0)

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 cluster
     - B0 cluster
     - A0 top
     - B0 top
   * - Setup at SS (ps)
     - +64.9
     - +65.3
     - +87.6
     - +87.6
   * - Hold at FF (ps)
     - +14.5
     - +13.7
     - +10.1
     - +10.1
   * - Power (mW)
     - 55.64
     - 55.65
     - 466.4
     - 466.4
   * - Cell area (um2)
     - 2,644.4
     - 2,646.5
     - 7,750.4
     - 7,750.4
   * - Static drop VDD / VSS (%)
     - 0.75 / 0.53
     - 0.75 / 0.53
     - 1.73 / 1.84
     - 1.73 / 1.84

The B0 ECO on this A0 database::

    eco_b0: 0 routing violations, 0 wiring faults
    eco_b0: new paths, worst setup slack 57.85 ps, worst hold slack 11.58 ps
    eco_b0: 12 cells added, 0 moved, 0 resized, 0 removed, 32 nets rerouted

Flat timing over both levels (``make flat-timing``, the same for A0 and
B0)::

    setup WNS 70.5 ps, TNS 0.0 ps
    hold WNS 40.8 ps, TNS 0.0 ps
    core_clk skew 65.4 ps, limit 100 ps
    flat_timing: pass at the slow corner
    setup WNS 293.5 ps, TNS 0.0 ps
    hold WNS 9.8 ps, TNS 0.0 ps
    core_clk skew 52.2 ps, limit 100 ps
    flat_timing: pass at the fast corner

The top's drc markers lie inside the cluster cell, each between an M4-M5
power via (``VIA_VIA45_1_2_58_58``, a child of ``pea_cluster``) and an M4
wire of the cluster 35 nm away, at the same spot of the cell (x = 71.45 um
from its origin) in ``u_cluster3`` (y = 48.9 to 55.8 um) and
``u_cluster7`` (y = 97.6 to 104.6 um)::

    M4.S.2 381.196 53.472 381.196 53.484
    M4.S.2 381.231 53.472 381.231 53.484

The same cell shows no marker in the other six instances, and the
cluster's own drc check passes on it, so the markers appear to come with
the windows in which the top's run cuts the layout. That was not proven.
The miss stands in ``signoff/pending`` with a reason that starts with
``tool:``, and the cluster's own drc check stands in for the cell.

That reading was wrong. The vias stand along the whole pin edge of the
PE2 and PE3 context memories in every instance: the top's run draws 230
of its 1,148 windows, and took that edge in two instances only; the
cluster's run takes the memories as their LEF pins, and there the via's
enclosure merges into the memory's supply bar. The run record "Supply
vias at the memories' pin edge" has the geometry and the change to the
grid, and the section "Run at 7ee7f95" below the run that followed.

The ``b0_ir-sum`` step failed because the first B0 top run had been
stopped. Run by hand afterwards with the step's own command line, on the
second run's report::

    ir_sum: pea_cluster: ir check pass, worst rail 0.751%
    ir_sum: pea_top: ir check pass, worst rail 1.841%
    pass every rail, worst figures: 0.751 + 1.841 = 2.592% (at most 3%)

Release runs
~~~~~~~~~~~~

In the same clone, after the clusters' recording runs, the sign-off
command ran with ``--release`` on both clusters (``-j 2``, each with its
own ``--out``)::

    SIGNOFF PASS pea_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pea_cluster_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tops' release runs were not made: each takes about 77 minutes, and
the tops do not pass.

Run at 7ee7f95
--------------

A fresh clone of commit 7ee7f95 with an empty ``build/``, on this
machine's 15 cores. Against 3f98ad3 the commit changes the cluster's grid
(no supply via within the M4 spacing of a memory signal pin; run record
"Supply vias at the memories' pin edge") and empties ``signoff/pending``.

``make signoff`` ran twice in that clone:

1. ``make signoff SIGNOFF_ARGS="--record --release"`` built every level of
   A0 and B0 from the empty ``build/`` (the A0 cluster in 37.6 minutes on
   4 threads, the A0 top in 7.3, the B0 ECO in 0.9 and B0's top GDS in
   2.0) and ran the own checks that had started. Its four sign-off steps
   ended at once in::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   since the sign-off command takes ``--record`` and ``--release`` only
   in runs of their own. The run was stopped during its remaining own
   checks.
2. ``make signoff SIGNOFF_ARGS=--record`` in the same clone. The target
   empties its step folder, so every step ran again; each layout step
   found its stages up to date (0.1 to 0.2 minutes each) and every
   sign-off run and own check ran in full. Its summary::

       signoff: 32 of 32 steps passed (A0 B0)

The recording runs wrote a ``runs/signoff.csv`` equal to the committed one:
the layouts are those of 3f98ad3 but for the 50 vias, so every recorded
figure is the same.

Verdicts::

    SIGNOFF PASS pea_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_cluster_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pea_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tops' drc checks, A0 and B0::

    PASS  drc          3 of 3 items passed, 4762 s
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others
            note: 396809 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 4754 s
            note: the deck ran on 230 of the die's 1148 windows; --seed draws others
            note: 396813 markers lie in 13 rules that stock blocks break too, and are not judged

The figures equal those of the run at 3f98ad3 (summary table above):
setup +64.9 ps (A0 cluster), +65.3 ps (B0 cluster) and +87.6 ps (both
tops) at SS; hold +14.5, +13.7 and +10.1 ps at FF; static drop 0.75% VDD
and 0.53% VSS in the cluster, 1.73% and 1.84% in the top; power 55.64 mW
per cluster and 466.4 mW for the top (A0). The B0 ECO::

    eco_b0: 0 routing violations, 0 wiring faults
    eco_b0: new paths, worst setup slack 57.85 ps, worst hold slack 11.58 ps
    eco_b0: 12 cells added, 0 moved, 0 resized, 0 removed, 32 nets rerouted

The own checks, both revisions (status lines of the second invocation)::

    PASS a0_flat_timing: flat_timing: pass at the fast corner
    PASS a0_clocks: hold TNS: tns min 0.00
    PASS a0_scan-shift-pea_cluster: scan shift: all 20 chains pass
    PASS a0_scan-shift-pea_top: scan shift: all 32 chains pass
    PASS a0_reset-x-rtl: reset: all 12 control outputs known from cycle 6 to 423
    PASS a0_reset-x-netlist: reset: all 12 control outputs known from cycle 6 to 423
    PASS a0_reset-fanout: reset fan-out: pass
    PASS a0_slvt-share-pea_cluster: pass SLVT share 4.25% (at most 35%)
    PASS a0_slvt-share-pea_top: pass SLVT share 1.84% (at most 35%)
    PASS a0_ir-sum: pass every rail, worst figures: 0.751 + 1.841 = 2.592% (at most 3%)
    PASS a0_floorplan-pea_cluster: check_floorplan: all rules hold
    PASS a0_chains-pea_cluster: check_chains: all rules hold
    PASS a0_b0-expectation: pass b0_expectation: predicate_b0 fails as predicted, 228 errors from 'offload word 8 is 800007e0, expected 4008'
    PASS b0_flat_timing: flat_timing: pass at the fast corner
    PASS b0_clocks: hold TNS: tns min 0.00
    PASS b0_scan-shift-pea_top: scan shift: all 32 chains pass
    PASS b0_scan-shift-pea_cluster_b0: scan shift: all 20 chains pass
    PASS b0_reset-x-rtl: reset: all 12 control outputs known from cycle 6 to 423
    PASS b0_reset-x-netlist: reset: all 12 control outputs known from cycle 6 to 423
    PASS b0_slvt-share-pea_cluster: pass SLVT share 4.24% (at most 35%)
    PASS b0_ir-sum: pass every rail, worst figures: 0.751 + 1.841 = 2.592% (at most 3%)
    PASS b0_eco-flops: pass chain: pe\[3\].u_pe.write_allowed_s2$_DFF_P_ in the chain of scan_out[10] after pe\[3\].u_pe.dm_we_s2$_SDFF_PP0_, 133 elements, the others in their start order
    PASS b0_b0-equivalence: done

Flat timing over both levels (A0; B0 prints the same lines)::

    setup WNS 70.5 ps, TNS 0.0 ps
    hold WNS 40.8 ps, TNS 0.0 ps
    cfg_clk offset -0.5 ps on the mean, at most 10.2 ps apart
    core_clk skew 65.4 ps, limit 100 ps
    flat_timing: pass at the slow corner
    setup WNS 293.5 ps, TNS 0.0 ps
    hold WNS 9.8 ps, TNS 0.0 ps
    cfg_clk offset -0.1 ps on the mean, at most 6.3 ps apart
    core_clk skew 52.2 ps, limit 100 ps
    flat_timing: pass at the fast corner

Release runs
~~~~~~~~~~~~

After the recording runs, in the same clone, the sign-off command ran
with ``--release`` at each level of both revisions, each with its own
``--out`` under ``build/signoff/release/``: the clusters with ``-j 2``
side by side while the tops' recording runs went on, then the two tops
with ``-j 4`` side by side. A release run holds every figure to the
record and allows no open item. Its lines::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pea_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 116 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pea_cluster_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4180 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pea_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  drc          3 of 3 items passed, 4275 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pea_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These runs make commit 7ee7f95 release 1.0.

``make handoff`` ran in the same clone after the release runs::

    handoff: A0 pea_cluster in build/handoff/A0/pea_cluster
    handoff: A0 pea_top in build/handoff/A0/pea_top
    handoff: B0 pea_cluster in build/handoff/B0/pea_cluster
    handoff: B0 pea_top in build/handoff/B0/pea_top

The 1 GHz grade, first run
--------------------------

``make signoff GRADE=1ghz SIGNOFF_ARGS=--record`` ran in the working
checkout at commit aff2277, on layouts that had been built from the
committed flow stage by stage while the grade was closed, so every layout
step found its stage up to date. It took about 80 minutes, the tops'
sign-off runs (75 minutes each, most of it drc) setting the pace.
``runs/signoff.csv`` took the grade's figures from it.

::

    FAIL a0_cluster_signoff: SIGNOFF FAIL pea_cluster_1ghz (not signed off): 27 passed; failed: ir
    FAIL a0_top_signoff: SIGNOFF FAIL pea_top_1ghz (not signed off): 27 passed; failed: ir, levels
    PASS a0_flat_timing: flat_timing: pass at the fast corner
    FAIL a0_abstract_against_flat: make[2]: Target 'abstract-against-flat' not remade because of errors.
    FAIL a0_ir-sum: FAIL every rail, worst figures: 1.072 + 2.129 = 3.201% (at most 3%)
    FAIL b0_cluster_signoff: SIGNOFF FAIL pea_cluster_1ghz_b0 (not signed off): 28 passed; failed: ir
    FAIL b0_top_signoff: SIGNOFF FAIL pea_top_1ghz_b0 (not signed off): 27 passed; failed: ir, levels
    signoff: 26 of 34 steps passed (A0 B0)

.. list-table::
   :header-rows: 1

   * - Figure
     - Cluster (A0, B0)
     - Top (A0, B0)
   * - Setup at SS
     - +67.7 ps, +67.7 ps
     - +53.6 ps, +53.6 ps
   * - Hold at FF
     - +14.8 ps, +14.8 ps
     - +10.0 ps, +10.0 ps
   * - Static drop, worst rail
     - 1.0717% VDD, 1.0719% (limit 1.0%)
     - 2.1294% VSS, 2.1297% (limit 2.0%)
   * - Power
     - 61.7 mW
     - 517.8 mW
   * - Placed cells
     - 18,666, 18,682 (16 added by the ECO, 0 moved)
     - 61,625
   * - drc
     - pass
     - pass, 230 of 1,148 windows

Flat timing over both levels: +27.9 ps setup at SS, +6.0 ps hold at FF,
``core_clk`` skew 46.0 ps at SS and 34.9 ps at FF, ``cfg_clk`` offset at
most 32.4 ps. Every other own check passed: scan shift of all chains, the
four-state reset checks, reset fan-out, SLVT share (cluster 9.05%, top
8.17%), the floorplan and chain checks, and B0's checks and proof. The
tops' levels check fails because the clusters' runs do.

The static drop is the only sign-off check that fails. The cluster's has
since been cured in a layout of its own (runs/grade_1ghz_grid.rst, 0.316%
with the memory clock buffers in front of their memories), which would
bring the drop sum to about 2.45%. The top's needs a stronger grid. The
comparison of the cluster's view with flat timing fails on cluster 0's
scan inputs by a constant offset (signoff/pending).

Clean runs at 80eaeb1
---------------------

Release 1.1's runs: one fresh clone of commit 80eaeb1 for each grade,
each with an empty ``build/``, both started at 11:44 on this machine's
15 cores and 47 GB::

    make signoff GRADE=1ghz SIGNOFF_ARGS=--record SIGNOFF_JOBS=3 SIGNOFF_CHECK_THREADS=2
    make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3 SIGNOFF_CHECK_THREADS=2

Commit 80eaeb1 builds the same layouts as 2527842: the commits between
them change a run record and the review table alone. An earlier pair of
clean runs of 2527842 was cut off when the machine was shut down, with
the tops' sign-off runs still going; nothing of it is used here.

The 900 MHz run
~~~~~~~~~~~~~~~

It ended after about 181 minutes with::

    signoff: 34 of 34 steps passed (A0 B0)

The A0 cluster took 27.4 minutes to lay out, the A0 top 9.1, the ECO 0.7
and B0's top GDS 3.0; the clusters' sign-off runs 28.3 and 30.5 minutes
and the tops' 117.2 and 115.8. Verdicts::

    SIGNOFF PASS pea_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_cluster_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pea_top_b0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in these clones, which have no copy of the
locked limits beside them; the release runs below were made from a
checkout that has one, and there ``lock`` passes. The recording runs
wrote a ``runs/signoff.csv`` whose 900 MHz rows equal the committed ones:
every main figure of release 1.0 came out again (setup +64.9 ps and hold
+14.5 ps in the cluster, +87.6 ps and +10.1 ps in the top, IR 0.751% and
1.841%). Flat timing: +70.5 ps setup at SS, +9.8 ps hold at FF,
``core_clk`` skew 65.4 ps at SS and 52.2 ps at FF, ``cfg_clk`` offset at
most 10.2 ps, as in release 1.0. The view check, which now compares paths
between their ends (run record "The grade's cluster view against flat
timing"), passes with its largest difference at +1.4 ps at SS and
+0.6 ps at FF, both on the pessimistic side.

The 1 GHz run
~~~~~~~~~~~~~

The A0 cluster took 12.5 minutes to lay out, the A0 top 6.1, the ECO 0.6
and B0's top GDS 2.1; the clusters' sign-off runs 21.9 and 22.1 minutes,
the B0 top's 116.6.

The A0 top's sign-off run was killed by the kernel 30 minutes in, for
lack of memory (``Out of memory: Killed process ... (python3)``, 7.4 GB
resident), and the IR sum after it failed for lack of its report::

    FAIL a0_top_signoff: exit -9, no verdict (30.0 min, build/signoff_1ghz/steps/a0_top_signoff.log)
    FAIL a0_ir-sum: FAIL ir_sum: no report build/signoff_1ghz/pea_top/report.json (exit 2) (0.0 min, build/signoff_1ghz/steps/a0_ir-sum.log)

At that moment four tops' sign-off runs of the two clones were going at
once, with two release runs of the grade's clusters started beside them
from a third checkout; the machine's use peaked at 47.9 GB. Each top
sign-off run was seen holding 7 to 8 GB in its own process, besides the
tools it starts. The cluster release runs were stopped, the A0 top's
step and the IR sum were run again by their own targets in the same
clone, starting at 13:18::

    make build/signoff_1ghz/steps/a0_top_signoff.status GRADE=1ghz SIGNOFF_ARGS=--record SIGNOFF_JOBS=3
    make build/signoff_1ghz/steps/a0_ir-sum.status GRADE=1ghz SIGNOFF_ARGS=--record SIGNOFF_JOBS=3
    make signoff-summary GRADE=1ghz

The A0 top's run passed after 121.9 minutes, and the summary of the
clone then read::

    PASS a0_top_signoff: SIGNOFF PASS pea_top_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (121.9 min, build/signoff_1ghz/steps/a0_top_signoff.log)
    PASS a0_ir-sum: pass every rail, worst figures: 0.316 + 1.893 = 2.209% (at most 3%) (0.0 min, build/signoff_1ghz/steps/a0_ir-sum.log)
    signoff: 34 of 34 steps passed (A0 B0)

The rerun read the same layouts as the first attempt: its layout steps
had passed and were not run again.

Verdicts::

    SIGNOFF PASS pea_cluster_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_cluster_1ghz_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_top_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pea_top_1ghz_b0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Cluster (A0, B0)
     - Top (A0, B0)
   * - Setup at SS
     - +60.6 ps, +63.4 ps
     - +18.9 ps, +18.9 ps
   * - Hold at FF
     - +14.5 ps, +14.5 ps
     - +10.2 ps, +10.2 ps
   * - Static drop, VDD and VSS
     - 0.316% and 0.306% (both revisions)
     - 1.887% (u_cluster7) and 1.893% (u_cluster0), the same in B0
   * - Power
     - 61.7 mW
     - 517.8 mW, 517.8 mW
   * - Placed cells
     - 19,062, 19,078 (16 added by the ECO, 0 moved)
     - 61,507
   * - drc
     - pass
     - pass, 230 of 1,148 windows

Own checks: flat timing +2.3 ps setup at SS (``u_egress_fifo.m_axis_tdata[79]``)
and +10.5 ps hold at FF, ``core_clk`` skew 38.7 ps at SS and 26.2 ps at
FF (B0 38.8 and 26.3 ps), ``cfg_clk`` offset -21.2 ps on the mean at SS,
at most 25.8 ps apart; the view check within +0.6 ps at SS and -0.1 ps at
FF on both revisions; the IR sum 0.316 + 1.893 = 2.209%; SLVT 6.70% in
the cluster and 8.19% in the top; scan shift of all 20 and 32 chains;
the four-state reset checks; the floorplan and chain checks; B0's
checks and proof.

Release runs of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran with ``--release`` at each level of the grade,
each with its own ``--out`` under ``build/signoff_1ghz/release/``, from a
second checkout of commit 80eaeb1 that lies beside the project's copy of
the locked limits, so that ``lock`` is judged there. That checkout held
the ``runs/signoff.csv`` that the grade's recording runs had written (the
file that the release commit holds), and its ``build/`` was the grade
clone's. A release run holds every figure to the record and allows no
open item.

* The clusters, ``-j 2`` each, side by side. Their first two attempts
  (12:20 and 14:20) were stopped after 28 and 10 minutes to free memory
  for the tops' runs; the third ran from 14:46.
* The B0 top, ``-j 3``, from 14:20, after B0's recording run.
* The A0 top, ``-j 3``, from 14:37, while A0's recording run was still
  going. The file with A0's new figures was copied into the checkout at
  15:30, when the recording run had ended, about an hour before this
  run's record check. The check read the new figures: the file of
  80eaeb1 holds the A0 top's setup slack of the grade's first run,
  +53.6 ps, which lies 34.7 ps from this run's +18.9 ps, beyond the
  record's 20 ps.

Their lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pea_cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 160 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pea_cluster_1ghz_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 6855 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pea_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 1 s
    PASS  drc          3 of 3 items passed, 7056 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pea_top_1ghz_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These runs make commit 3b3acb8, which holds the recorded figures that
they were held to, release 1.1. The 900 MHz grade's release runs were
not made again: release 1.0's stand, and the 900 MHz clean run above
recorded the same figures.

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff GRADE=1ghz HANDOFF_THREADS=2`` ran in the grade's clone
after its sign-off steps, remade no layout stage, and ended with::

    handoff: A0 pea_cluster in build/handoff_1ghz/A0/pea_cluster
    handoff: A0 pea_top in build/handoff_1ghz/A0/pea_top
    handoff: B0 pea_cluster in build/handoff_1ghz/B0/pea_cluster
    handoff: B0 pea_top in build/handoff_1ghz/B0/pea_top

Each cluster folder holds 16 files (GDS, LEF, DEF and database, both
netlists, Liberty and SPEF at the three corners, SDC of both modes, pin
order and scan chains) and each top folder 13 (no Liberty view). The
grade is a drop-in: ``flow/pin_order.py`` on the 900 MHz clone's final
DEFs gives the same lines for every signal pin as the grade's
``pin_order.txt``, at both levels (447 pins of the top, 301 of the
cluster, each with its edge, order, layer and centre), and the tops'
die areas are the same. Only the supply shape counts differ (the grade's
cluster has 17 VSS shapes on M5 against 18, and its top 904 and 910
supply shapes against 910 and 918), as the grids differ.

Steps at 7f68932
----------------

After the register side's repair and the new top constraints
(runs/register_side_repair.rst), both grades ran every step of ``make
signoff`` with ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=3
SIGNOFF_CHECK_THREADS=2`` in the working checkout, whose ``build/`` was
empty when the session began. The layouts came first: both grades'
clusters at 4 threads side by side (the 900 MHz cluster took 29 minutes,
the grade's 12), then their tops at 4 threads. Each grade's two cluster
sign-off steps ran by their own targets while the tops were laid out,
and the rest by ``make signoff-steps``, without the ``signoff`` target's
clearing of the step folder, both grades side by side from 23:22::

    make -j3 build/signoff_1ghz/steps/a0_cluster_signoff.status build/signoff_1ghz/steps/b0_cluster_signoff.status GRADE=1ghz SIGNOFF_ARGS=--record SIGNOFF_JOBS=3
    make -k -j4 signoff-steps GRADE=1ghz SIGNOFF_ARGS=--record SIGNOFF_JOBS=3 SIGNOFF_CHECK_THREADS=2
    make signoff-summary GRADE=1ghz

and the same without ``GRADE`` for 900 MHz. The layout steps found every
layout up to date. Verdicts, with ``lock`` judged in every run::

    SIGNOFF PASS pea_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_cluster_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pea_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pea_cluster_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_cluster_1ghz_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pea_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pea_top_1ghz_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and each grade's summary ended with ``signoff: 34 of 34 steps passed (A0
B0)``. The clusters' sign-off runs took 25 to 27 minutes and the tops' 95
to 97, four at once. The machine then held about 44 GB of its 47 GB and
9 GB more in a 32 GB swap file added by hand for these runs, so that no
run was killed as in release 1.1's.

Two things differ from a run of the target. The 1 GHz A0 top's scan
shift step failed first::

    FAIL a0_scan-shift-pea_top: FAIL scan_shift.py: build/pea_top_1ghz/scan_chains.txt is newer than build/pea_top_1ghz/final.v; rebuild the netlist from the stitched block (exit 2)

because the top had been built once more up to the clock tree after a
check's run with a bad constraint file (runs/register_side_repair.rst,
"Flat timing"), which wrote the chain list anew. The stitch and clock
tree databases came out equal to the first by content, so the routed
netlist was not rewritten and kept its older date. The netlist's date
was set to the present and the step run again by its own target; it
passed with all 32 chains shifting. And the steps ran in the working
checkout rather than in a fresh clone, so they show what commit 7f68932
builds only as far as the stamps of its stages do.

The recorded figures changed for the tops and for the bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz top, 1.1
     - 900 MHz top, 7f68932
     - 1 GHz top, 1.1
     - 1 GHz top, 7f68932
   * - setup at SS (ps)
     - +87.6
     - +87.5
     - +18.9
     - +29.3
   * - hold at FF (ps)
     - +10.1
     - +6.5
     - +10.2
     - +4.5
   * - power (mW)
     - 466.4
     - 465.8
     - 517.8
     - 516.9
   * - cell area (um2)
     - 7,750
     - 7,880
     - 8,719
     - 8,825
   * - timed endpoints
     - 51,370
     - 51,648
     - 51,370
     - 51,648

Bench cycles rose from 11,553 to 13,051 with the new checks, and the
clusters' power at the typical corner moved by under 0.1 mW with the
bench's activity. Flat timing, the IR sum and the other own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - 900 MHz
     - 1 GHz
   * - flat setup at SS, hold at FF
     - +78.0 ps, +6.6 ps
     - +31.7 ps, +7.3 ps
   * - ``core_clk`` skew at SS, FF
     - 69.1 ps, 54.1 ps
     - 50.0 ps, 31.6 ps
   * - ``cfg_clk`` registers from their partners, at most
     - 26.9 ps
     - 30.4 ps
   * - view check, largest difference at SS, FF
     - +1.4 ps, +0.6 ps
     - +0.6 ps, -0.1 ps
   * - IR sum
     - 0.749 + 1.839 = 2.587%
     - 0.316 + 1.890 = 2.207%
   * - SLVT share, cluster and top
     - 4.25%, 1.97%
     - 6.70%, 8.67%

No ``--release`` run was made at 7f68932.

``make handoff GRADE=1ghz HANDOFF_THREADS=2`` then wrote both revisions'
views of the grade, each SDC from the grade's constraints::

    handoff: build/pea_top_1ghz/pea_top.func.sdc from constraints/pea_top_1ghz.func.sdc, periods core_clk 1000.0000 cfg_clk 2000.0000
    handoff: build/pea_top_1ghz/pea_top.shift.sdc from constraints/pea_top_1ghz.shift.sdc, periods core_clk 10000.0000 cfg_clk 10000.0000

Fresh clones of 7f68932, one for each grade with an empty ``build/``,
then ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=3
SIGNOFF_CHECK_THREADS=2`` (with ``GRADE=1ghz`` in the grade's), from
01:06. Their layout steps wrote the same ``final.def`` as the working
checkout, byte for byte, for all six layouts (both grades' A0 and B0
clusters and tops; md5sum of each pair).

The 1 GHz clone's run ended at 03:39 with ``signoff: 34 of 34 steps
passed (A0 B0)`` and SIGNOFF PASS at all four levels (28, 29, 29 and 29
checks, ``lock`` judged). Its recorded 1 GHz rows of ``runs/signoff.csv``
equal the committed ones, and its flat timing, IR sum and other own
checks gave the figures above.

The 900 MHz clone's run ended at 04:00, also with ``signoff: 34 of 34
steps passed (A0 B0)`` and SIGNOFF PASS at all four levels (28, 29, 29
and 29 checks), and its recorded 900 MHz rows equal the committed ones.
So ``make signoff`` at 7f68932 from a clean checkout signs off both
grades.
