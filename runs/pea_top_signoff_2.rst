Top rebuilt on the bump-fed grid, and its second whole sign-off
===============================================================

The top was rebuilt from synthesis on commit 96e4638: the RTL of the
second review's reset changes (see the review table, R14 and R15), the
power grid fed at the bumps, the 6 nm M2 caps on its rails' V1 arrays,
buffers at every input and output, and the scan enable tree repaired with
the case analysis lifted, as in the cluster. It reads the views of the
signed-off cluster (commit 2ea6b86, "Cluster sign-off: third and fourth
whole runs"). The router ended with no violation.

Two rebuilds came before this one. The first, on commit c9713a7, put the
input buffers after the reset repeaters, and sign-off's electrical check
failed ``core_rst_n`` as a port without a buffer. Its IR check on the new
grid passed with 0.533% on VDD and 0.692% on VSS, against 2.25% and
3.35% on the old grid. The second, on commit 80d677c, had every input
buffered but failed ``s_axil_awready``, which leaves the die from the gate
that joins its ready register with the port reset; the outputs now get
buffers too. Its whole run was stopped once every other check but drc,
gatesim and mutants had passed, so that this rebuild could be signed off
in its place. The IR figures of the first rebuild came from the ir check
run alone; in the whole run below, with the power check's activity and
each cluster at the 55.6 mW of its own run, the drop reads higher.

Flat timing and clocks
----------------------

``make flat-timing BLOCK=pea_top`` on this build, every register and
memory clock pin of the eight clusters and the top:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - ``core_clk`` skew (ps)
     - ``cfg_clk`` offset at the crossings (ps)
   * - SS
     - +79.1
     - +39.9
     - 69.4 (568.7 to 731.4 with derates, 613.8 to 683.2 mean)
     - -0.8 on the mean, at most 4.5 apart
   * - FF
     - +287.1
     - +11.1
     - 46.9
     - -3.2 on the mean, at most 7.6 apart

``make clocks BLOCK=pea_top``: the cluster clock pins are reached at 355.8
to 363.2 ps at SS (238.2 to 243.0 ps at FF), and the top's registers at
613.7 to 651.4 ps (mean 630.8), 41.3 ps from the clusters' own registers.
The 305 ``cfg_clk`` registers are 1.1 ps from the 20 ``core_clk``
registers that they exchange data with.

Own checks on this build
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make slvt-share-pea_top``
     - 4,731 SLVT cells of 62,482 (7.57%), pass
   * - ``make scan-shift-pea_top``
     - all 32 chains shift (20 through the clusters of 1,040 to 1,072
       flops, 11 of the top's own, the ``cfg_clk`` chain of 301)
   * - ``make reset-x-netlist``
     - all 12 control outputs known from cycle 6

Sign-off
--------

``signoff run signoff/pea_top.toml --record -j 10`` on this build, with the
cluster's fourth whole run in ``build/signoff/pea_cluster``::

    PASS  bench        16 of 16 items passed, 102 s
    PASS  crossings    4 of 4 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 510 s
    PASS  mutants      2 of 2 items passed, 611 s
    PASS  electrical   13 of 13 items passed, 777 s
    PASS  slack        42 of 42 items passed, 780 s
    PASS  power        4 of 4 items passed, 838 s
    PASS  lvs          7 of 7 items passed, 853 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  routing      6 of 6 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 2224 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... synth_cells=37563 cell_area_um2=8952.1 wire_length_um=5.4867e+05 power_mw=466.36 period_ns=1.111 setup_slack_ns=0.043868 hold_slack_ns=0.010814
    SIGNOFF PASS pea_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - First top run
     - This run
   * - ``slack``: setup at SS, hold
     - +31.9 ps, +10.2 ps
     - +43.9 ps (``scan_in[14]`` to ``u_cluster0/scan_in[14]``), +10.8 ps
   * - ``electrical``
     - ``scan_en`` 0.3217 ns at 19 tap pins, 38 ports without a buffer
     - worst slew 0.157 ns, every port buffered
   * - ``ir``: drop/VDD, drop/VSS
     - 2.25%, 3.35%
     - 1.684% at ``u_cluster1``, 1.889% at ``u_cluster0`` (limit 2.0%)
   * - ``drc``
     - 60 V1.S.3 markers, cluster cell older than its GDS
     - pass: no marker in a judged rule, GDS and database agree
   * - ``levels``
     - the cluster's run failed
     - the cluster's run passes

``make ir-sum`` on the two runs::

    ir_sum: pea_cluster: ir check pass, worst rail 0.923%
    ir_sum: pea_top: ir check pass, worst rail 1.889%
    pass every rail, worst figures: 0.923 + 1.889 = 2.813% (at most 3%)

Not checked
-----------

The drc deck ran on the windows that sign-off draws, not the whole die.
The timing, power and IR figures that involve a memory rest on its
typical view and the stated SRAM powers. The top's own cells are about
62,500, far above the specification's estimate of 14,000, for the reasons
given in the specification (egress FIFO, equalizing delays, issue table).
