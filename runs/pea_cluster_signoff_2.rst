Cluster sign-off, second whole run, and the top's DRC
=====================================================

The second whole ``signoff run signoff/pea_cluster.toml --record`` was made
on the cluster rebuilt from the committed flow (the same stages as the
first run; the router again ended with no violation, setup met at SS and
hold +10.4 ps at FF in the flow). The lockup latches are now allowed and
the SRAM powers are stated, so 24 checks pass and the rest are open items::

    PASS  structure    7 of 7 items passed, 58 s
            note: latches that are listed: 2
    OPEN  electrical   8 of 13 items passed, 199 s
            fail slew/func/SS: 42 pins over; worst pe[2].u_pe.op_s3[1]$_DFF_P_/SE 0.4803 ns (at most 0.32)
            fail port_buffers: 42 ports meet logic with no buffer or pad between: ld_valid, le_in_data[0], ...
    OPEN  ir           1 of 2 items passed, 718 s
            fail drop/VSS: 1.1299 % (at most 1), 7.91 mV at clock_memory2360 (85.968, 100.98)
    OPEN  drc          3 of 4 items passed, 784 s
            fail rule/V1.S.3: 15 of 'Min. corner-to-corner spacing between two V1 instances ...'
    PASS  gatesim      20 of 20 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 819 s
    figures: power_mw=55.689 setup_slack_ns=0.076042 hold_slack_ns=0.014094

Power with the SRAM estimates is 55.7 mW (37.7 mW without them), and the
VSS drop is unchanged at 1.13%. The run wrote runs/signoff.csv, so the
record check now has its figures; its pending row was one run too late
and is gone.

The top's DRC
-------------

The top's DRC deck ran alone on the routed top of commit b83d2ac, as the
whole top run had left it out (2,462 s on 236 of 1,176 windows)::

    OPEN  drc          2 of 4 items passed, 2462 s
            fail gds/cells: 1 cells differ between the GDS and the database: pea_cluster is not drawn as in its library
            fail rule/V1.S.3: 60 of 'Min. corner-to-corner spacing between two V1 instances ...' at (773.35, 12.94) in pea_top, ...

The V1 markers are the cluster's class, in the top's own rows. The cluster
cell differs because the cluster was rebuilt after the top's GDS merged
it; a top merge from the current cluster GDS is needed.
