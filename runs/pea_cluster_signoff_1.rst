Cluster sign-off, first whole run
=================================

The first whole ``signoff run signoff/pea_cluster.toml`` was made on the
routed cluster of commit 1114034 (95.742 x 102.6 um, 48.9% utilization,
router clean, setup +26.1 ps at SS and hold +10.4 ps at FF in the flow). It
passed 23 checks and failed five::

    FAIL  structure    5 of 6 items passed, 49 s
            fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_2_0, scan_lockup_2_1
    FAIL  electrical   8 of 13 items passed, 306 s
            fail slew/func/SS: 42 pins over; worst pe[2].u_pe.op_s3[1]$_DFF_P_/SE 0.4803 ns (at most 0.32)
            fail port_buffers: 42 ports meet logic with no buffer or pad between: ld_valid, le_in_data[0], ...
    FAIL  ir           1 of 2 items passed, 557 s
            fail drop/VSS: 1.1299 % (at most 1), 7.91 mV at clock_memory2360 (85.968, 100.98)
    FAIL  drc          3 of 4 items passed, 646 s
            fail rule/V1.S.3: 15 of 'Min. corner-to-corner spacing between two V1 instances ...' at (28.15, 0.52) ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pea_cluster: run once with --record, and commit it

Slack passed in both modes at every corner (setup +76.0 ps, hold +14.1 ps
on sign-off's own extraction), and so did equivalence, the RTL comparison,
crossings, gate simulation, LVS by tracing, the grid, routing, clocks,
coverage and mutants. Power on the workload was 37.7 mW.

Causes and fixes
----------------

* The two latches are the lockup latches of chain 2, which is where the
  free-running flops sit. They are now listed under ``[[allow]]`` with that
  reason.
* ``scan_en`` reaches 2,611 scan enables, and its tree was built only for
  the timing that case analysis leaves: with ``scan_en`` held at 0 the net
  is constant, so repair never looked at its slew. It needs a buffer tree
  built for slew with the case analysis lifted.
* The inputs that feed gates ahead of their first register (the link
  inputs, which load only on a valid word, and ``ld_valid``) have no port
  buffer. The flow needs ``buffer_ports`` on the inputs.
* The VSS drop is worst at the north edge of the east bay, far from an M5
  strap. The run also had no SRAM power: ``[power] macro_mw`` now states
  the specification's estimates (2.4, 1.8 and 1.2 mW), which will raise
  the drop, so the grid needs more M3 and M5 straps over the bays.
* The fifteen V1 corner spacing markers lie in the south band, near the
  south pins. The router's own check finds none. Not yet understood.
* The run record needs a ``--record`` run once the rest passes.

Not run in this record: the top, whose sign-off needs this cluster's
whole run first.
