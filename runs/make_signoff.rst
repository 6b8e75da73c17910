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
