Own checks on bad inputs
========================

``make checks`` runs the checks that the sign-off command does not make
(``checks.mk``): the scan shift simulation of each level, the four-state
reset simulation of the top on its RTL and its synthesized netlist, the
SLVT share of each level, the sum of the two levels' static IR drop, and
the floorplan and chain rules of ``make check`` and ``make check-chains``.
Each was run once on a bad input, to see it fail. The bad inputs were made
by hand in ``build/checks`` and are not kept in the repository.

Results on the build when the checks were added:

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Scan shift, cluster
     - ``final.v``, 20 chains of 126 to 135 flops
     - pass
   * - Scan shift, cluster
     - ``stitch.v`` and ``cts.v``
     - pass
   * - Scan shift, top
     - ``stitch.v`` of both levels, 32 chains, 20 of them through the
       eight clusters (1,008 to 1,080 flops), 12 of the top's own (301 to
       1,065 flops)
     - pass
   * - Scan shift, top
     - ``final.v``
     - fails, the top is not routed yet
   * - Reset, RTL and synthesized netlists
     - 422 cycles from cycle 2
     - fails on ``m_axis_tlast``, see below
   * - SLVT share, cluster
     - ``final.def``, 19,277 cells
     - 5.06%, pass
   * - SLVT share, top
     - ``final.def``
     - fails, no routed top yet (the top's ``cts.def`` reads 1.45%)
   * - IR sum
     - ``build/signoff/<level>/report.json``
     - fails, neither level has a whole sign-off run yet
   * - Floorplan rules, cluster
     - ``place.def``
     - fails on utilization, 48.6% expected routed against 53%
   * - Chain rules, cluster
     - ``final.def``
     - pass

Scan shift on a moved scan input
--------------------------------

In a copy of the cluster's ``stitch.v``, the scan input of chain 5's flop
at position 40 (``pe[1].u_pe.dst_s5[2]``) was moved to the net that feeds
the flop before it, so that the chain skips one flop::

    make scan-shift-pea_cluster SCAN_NETLIST_pea_cluster=build/checks/bad_chain/stitch.v

The other 19 chains passed, and chain 5 failed::

    FAIL chain 5: 131 flops, inverted, 125 of 260 bits wrong, first at cycle 133 (scan_out 1)
    FATAL: checks/scan_shift_tb.sv:79: scan shift: 1 of 20 chains failed

Because the shifted bits are random, a chain that is one flop short or long
gets about half of its bits wrong.

Reset with a register's reset removed
-------------------------------------

In a copy of the RTL, ``cfg_irq`` lost its reset in ``pea_axil_slave``::

    make reset-x-rtl RESET_RTL_FILES="$(ls build/checks/bad_reset/rtl/*.v)"

``cfg_irq`` was unknown for the 20 cycles until the register side left
reset::

    FAIL cfg_irq: unknown in 20 of 422 cycles, first at cycle 2 (x)
    FAIL m_axis_tlast: unknown in 422 of 422 cycles, first at cycle 2 (x)
    FATAL: checks/reset_x_tb.sv:153: reset: 2 of 12 control outputs were unknown after reset

``m_axis_tlast`` fails on the unchanged RTL too, and on the synthesized
netlists. The egress FIFO loads its output register's ``tlast`` from
``push_last`` in every cycle that the register is free, and ``push_last``
stays unknown until a slot writes the clusters' egress registers, so the
output is unknown whenever ``m_axis_tvalid`` is low. Every other control
output is known from cycle 2, the first cycle after both clocks have
reset their registers. Checking from cycle 1 fails ``s_axil_bresp``,
``s_axil_rresp`` and ``cfg_irq``, which are reset at the second
``cfg_clk`` edge.

SLVT share of a made-up DEF
---------------------------

A DEF of six SLVT and four RVT inverters, a fill cell and a memory::

    make slvt-share-pea_cluster SLVT_LAYOUT_pea_cluster=build/checks/bad_slvt/made_up.def

    slvt_share: build/checks/bad_slvt/made_up.def: 10 cells (4 RVT, 0 LVT, 6 SLVT), left out: macros 1, fill, decap and taps 1
    FAIL slvt_share: SLVT share 60.00% (at most 35%)

With a limit of 4% given on the command line, the routed cluster failed
as well (``FAIL slvt_share: SLVT share 5.06% (at most 4%)``). A DEF whose
``COMPONENTS`` count differs from the cells it lists fails before any
share is worked out.

IR sum of made-up reports
-------------------------

Two made-up reports, with ``ir_drop_pct`` of 0.95 for the cluster and 2.4
for the top::

    make ir-sum IR_REPORT_DIR=build/checks/ir_made_up_fail

    ir_sum: pea_cluster: ir check pass, worst rail 0.950%
    ir_sum: pea_top: ir check fail, worst rail 2.400%
    FAIL every rail, worst figures: 0.950 + 2.400 = 3.350% (at most 3%)

A cluster report with ``ir_drop_mv`` alone fails as missing
(``gives no ir_drop_pct``). Where a report gives a figure for each net,
such as ``ir_drop_pct_VDD``, the sum is taken rail by rail. Otherwise each
level's worst rail is added, which can only overstate the sum. No real
report with an ``ir`` section exists yet, so the names of the per-net
figures have not been seen.

Added flops of the B0 ECO
-------------------------

``make eco-flops`` traces every scan chain of the A0 and the B0 cluster
(``final.def``) from ``scan_out`` back to ``scan_in`` through buffers, and
holds each flop that B0 adds to a clock net of A0 that drove flops there
from the same driver, and to one chain whose other elements keep their A0
order. On the B0 ECO it passes::

    pass clock: pe\[0\].u_pe.write_allowed_s2$_DFF_P_ on clknet_leaf_18__0336_, a leaf of 19 flops in the start layout
    pass chain: pe\[0\].u_pe.write_allowed_s2$_DFF_P_ in the chain of scan_out[16] after pe\[0\].u_pe.dm_we_s2$_SDFF_PP0_, 132 elements, the others in their start order
    eco flops: all 4 new flops pass

Three copies of the B0 ``final.def`` were edited in ``build/checks/bad_eco``
and given to it as ``ECO_LAYOUT_DEF``. Each fails:

.. list-table::
   :header-rows: 1

   * - Change to the B0 layout
     - Result
   * - PE0's new flop on a clock net of its own
     - ``FAIL clock: pe\[0\].u_pe.write_allowed_s2$_DFF_P_ is on b0_trial_clock, which is not in the start layout``
   * - PE0's new flop on the clock net of PE0's data memory, which
       existed in A0 but clocked no flop
     - ``FAIL clock: pe\[0\].u_pe.write_allowed_s2$_DFF_P_ is on clock_memory2575, which drove no flop in the start layout``
   * - Chain 5 with two neighbouring flops swapped
       (``ol_out_data[7]`` and ``u_switch.west_output[9]``)
     - ``FAIL chains: scan_out[5] from scan_in[5] differs from the start layout at position 1``

A missing DEF or LEF fails before anything is read, and so do a layout
without any added flop, a net that the check cannot read, and a scan path
through a cell that is not a buffer or an inverter.

Not checked
-----------

The floorplan and chain rules do not run on the top yet:
``flow/check_floorplan.tcl`` stops at the missing ``utilization_growth``
and ``flow/check_chains.tcl`` at the missing ``scan_chain_count`` in
``flow/pea_top/settings.tcl``. The scan simulation takes the top's chains
0 to 19 to pass the eight clusters' chains of the same number in turn,
as the RTL wires them.

Reset fan-out on the RTL before the reset change
------------------------------------------------

``make reset-fanout`` was added with the second review's reset change. It
elaborates the top's RTL (the cluster as a black box) and follows every
output of an asynchronously reset register through logic. On the RTL of
commit 822b1bb, before the change, it failed::

    python3 checks/reset_fanout.py --top pea_top --blackbox pea_cluster --work /tmp/rf_old /tmp/oldrtl/*.v

    FAIL cfg_reset_n reaches $dff u_axil_slave.write_ready pin D between clock edges
    FAIL core_reset_n reaches $dff u_reset_stretch.count pin D between clock edges
    FAIL east_reset_n reaches $dff u_egress_fifo.out_valid pin D between clock edges
    ...
    reset fan-out: FAIL, 41 register, memory or block pins

On commit e20e975 and later it passes, with the handshake ports and the
first plain stage of each register copy as the only loads. A design with no
asynchronously reset register, or none that feeds a plain delay stage,
fails too.

Later changes to the checks
---------------------------

The four-state reset check now judges the outputs from cycle 6, since the
registers' reset copy comes two stages behind the synchronizers and the
``cfg_clk`` registers take their reset values at the third ``cfg_clk``
edge. The floorplan and chain rules are the cluster's own (utilization,
memory keep-outs, pin strips, west-to-east chains) and ``make checks``
runs them on the cluster alone; the top's chains are judged by its scan
shift simulation.

B0 expectation on the B0 RTL
----------------------------

``make b0-expectation`` (also one of ``make checks``) runs ``predicate_b0``
on the A0 RTL in the simulator and passes only if the run fails with
exactly the errors that the model's A0 and B0 expectations predict, in
order and in number. Pointed at the B0 copies, where the run passes, it
fails::

    make b0-sources
    make b0-expectation CHECK_THREADS=2 EXPECTATION_RTL_FILES="$(ls build/b0/rtl/*.v | tr '\n' ' ')"

    register 0048 reads 97 (at least 1 expected)
    predicate_b0: 3614 checks passed in 32429 core cycles
    BENCH PASS
    FAIL b0_expectation: predicate_b0 passed, so this RTL writes as B0 does, not as A0

With ``rtl/pea_pe.v`` left out of the file list the simulator stops
before the run (``FAIL b0_expectation: the simulator exited with 1``),
and with one sample of ``tests/cases/predicate_b0.offload.hex`` changed by
hand the check stops before it reads the log (``FAIL b0_expectation:
tests/cases/predicate_b0.offload.hex differs from what the model writes:
run model/make_cases.py``). On the A0 RTL it passes::

    pass b0_expectation: predicate_b0 fails as predicted, 228 errors from 'offload word 8 is 800007e0, expected 4008'

Whole sign-off with a missing configuration
-------------------------------------------

``make signoff`` (``signoff.mk``) runs every level's layout, the
sign-off command at each level and every own check as steps, and fails
unless each step passes. It was run once for A0 alone, on the cluster
built from commit e6fa3b1 and the top built from this branch, with the top's configuration pointed at a
file that does not exist, one lane at a time and at most 4 threads::

    make signoff REVISIONS=A0 SIGNOFF_PARALLEL=1 SIGNOFF_FIRST_THREADS=4 SIGNOFF_LAYOUT_THREADS=4 \
      SIGNOFF_JOBS=4 SIGNOFF_CHECK_THREADS=4 SIGNOFF_CONFIG_pea_top=signoff/pea_top_missing.toml

The layouts were up to date, so their steps only checked the stamps. The
cluster's run ended open on the outline goal, which stands in
``signoff/pending``, the top's run could not start, and the IR sum, which
needs the top's report, failed. The other steps went on and passed. The
summary, with the log names cut::

    PASS a0_cluster_layout: done (0.1 min)
    OPEN a0_cluster_signoff: SIGNOFF OPEN pea_cluster (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults (21.4 min)
    PASS a0_top_layout: done (0.1 min)
    FAIL a0_top_signoff: SIGNOFF ERROR: signoff/pea_top_missing.toml: [Errno 2] No such file or directory: 'signoff/pea_top_missing.toml' (exit 2) (0.0 min)
    PASS a0_flat_timing: flat_timing: pass at the fast corner (10.2 min)
    PASS a0_clocks: hold TNS: tns min 0.00 (0.4 min)
    PASS a0_scan-shift-pea_cluster: scan shift: all 20 chains pass (0.0 min)
    PASS a0_scan-shift-pea_top: scan shift: all 32 chains pass (0.2 min)
    PASS a0_reset-x-rtl: reset: all 12 control outputs known from cycle 6 to 423 (0.0 min)
    PASS a0_reset-x-netlist: reset: all 12 control outputs known from cycle 6 to 423 (0.0 min)
    PASS a0_reset-fanout: reset fan-out: pass (0.0 min)
    PASS a0_slvt-share-pea_cluster: pass SLVT share 2.90% (at most 35%) (0.0 min)
    PASS a0_slvt-share-pea_top: pass SLVT share 7.57% (at most 35%) (0.1 min)
    FAIL a0_ir-sum: FAIL ir_sum: no report build/signoff/pea_top/report.json (exit 2) (0.0 min)
    PASS a0_floorplan-pea_cluster: check_floorplan: all rules hold (0.2 min)
    PASS a0_chains-pea_cluster: check_chains: all rules hold (0.1 min)
    signoff: 13 of 16 steps passed (A0)
    make[1]: *** [signoff.mk:159: signoff-summary] Error 1
    make: *** [signoff.mk:153: signoff] Error 2

The whole run took 33 minutes. The flat timing gave the same figures as
the signed-off top (setup +79.1 ps at SS, hold +11.1 ps at FF, ``core_clk``
skew 69.4 and 46.9 ps). The cluster's run took 21 minutes at ``-j 4``,
used 4.2 cores on average, and its largest process held 2.6 GB.

Before that, the order of the steps and their lanes were tried with
stand-in commands that wait two seconds: at most three steps ran at once,
one in each lane, and a cluster run that failed still let the top's run
and the checks after it go on.

A step that cannot run is a failed step: its status line reads ``FAIL``
with ``not run`` and the step it waited for, and a step that ends
without a status line counts as failed in the summary. The B0 steps call
the ECO's targets (``b0-sources``, ``b0-synth``, ``b0-gds``,
``b0-abstract``, ``b0-top-gds``) and were not run, since those are not
on this branch.

Hand-off views without B0, and the pin order of a bad DEF
---------------------------------------------------------

``make handoff`` on this branch, where the ECO's targets are missing,
gathered A0 and failed on B0::

    FAIL handoff: B0 is not built
    handoff: A0 pea_cluster in build/handoff/A0/pea_cluster
    handoff: A0 pea_top in build/handoff/A0/pea_top
    FAIL handoff: B0 pea_cluster
    FAIL handoff: B0 pea_top
    make: *** [handoff.mk:20: handoff] Error 1

On a stand-in copy of the A0 cluster in the B0 folder, the B0 cluster's
views were written without any layout stage being run. A second
``make handoff REVISIONS=A0`` copied nothing and ran no tool.

``flow/pin_order.py`` lists 301 signal pins of the cluster (west 71,
south 159, east 71) and 447 of the top (west 284, east 163). It fails on
a DEF without a ``PINS`` section and on one whose pin count does not
match the pins listed::

    pin_order: FAIL the DEF has no UNITS, DIEAREA or PINS section
    pin_order: FAIL PINS gives 304 pins but lists 303

Utilization of the placed 95.742 x 102.6 um cluster
---------------------------------------------------

The floorplan check held the placed block to a growth of 1.25 from
placement to the routed block, and passed the 95.742 x 102.6 um cluster,
which then routed at 48.9%. The growth is now the one measured on that
block, 1.15 (2,357 um2 of cells and taps placed, 2,707 um2 routed). The
check, run on that block's placed DEF with the new settings (``make check
BLOCK=pea_cluster CHECK_DEF=...`` on the placement of the lock commit
e6fa3b1), now fails on it::

    FAIL utilization 42.5% placed, 48.9% expected routed (growth 1.15), target 53.0% within 3.0
    check_floorplan: 1 violations

With the old growth the same placement read
``pass utilization 42.5% placed, 53.2% expected routed (growth 1.25)``.

B0 steps with the ECO's make includes
-------------------------------------

The B0 steps were tried in a scratch clone that had the B0 ECO's and
bench's work merged in, with the includes in the order ``b0.mk``,
``eco.mk``, ``signoff.mk``, on the same build folder. The sign-off
command was replaced by ``false``, so no sign-off run was made::

    make signoff REVISIONS=B0 SIGNOFF_DIR=build/signoff_b0trial SIGNOFF_PARALLEL=1 SIGNOFF_FIRST_THREADS=4 \
      SIGNOFF_LAYOUT_THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_CHECK_THREADS=4 SIGNOFF=false

The first try stopped the top's B0 steps with make's ``No rule to make
target 'build/signoff_b0trial/steps/a0_top_layout.status'``, since A0's
top layout was a step of A0 alone. It is now made for B0 too. On the
second try 14 of 17 steps passed in 15 minutes. The two stand-in
sign-off runs failed (``exit 1, no verdict``), and so did the IR sum,
which found no B0 report::

    PASS b0_cluster_layout: done (0.1 min)
    PASS b0_top_layout: done (2.5 min)
    PASS b0_flat_timing: flat_timing: pass at the fast corner (9.7 min)
    PASS b0_scan-shift-pea_top: scan shift: all 32 chains pass (0.1 min)
    PASS b0_eco-flops: pass chain: pe\[3\].u_pe.write_allowed_s2$_DFF_P_ in the chain of scan_out[9] after pe\[3\].u_pe.dm_we_s2$_SDFF_PP0_, 131 elements, the others in their start order (0.1 min)
    PASS b0_b0-equivalence: done (0.2 min)
    FAIL b0_ir-sum: FAIL ir_sum: no report build/signoff_b0trial/b0/pea_cluster/report.json (exit 2) (0.0 min)
    signoff: 14 of 17 steps passed (B0)

B0's flat timing read the B0 cluster's netlist and SPEF on A0's top: it
counted 32,688 register and memory clock pins, 32 more than A0 (the added
flop of each PE in eight clusters), with the same slacks and skew as A0,
and wrote its reports to ``build/pea_top_b0/reports`` without touching
A0's.
