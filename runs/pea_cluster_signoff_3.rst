Cluster sign-off: third and fourth whole runs
=============================================

The cluster was rebuilt with the fixes of "Cluster sign-off: scan enable,
input buffers and V1 spacing" merged, and the rebuilt netlist, layout and
views came out identical to that trial's. Its third whole run,
``signoff run signoff/pea_cluster.toml --record -j 6``, passed 26 checks
and left only the static drop open::

    PASS  electrical   13 of 13 items passed, 314 s
    PASS  drc          3 of 3 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 1.071 % (at most 1), 7.5 mV at clkbuf_4_5__f__0336_ (74.52, 24.84)
    SIGNOFF OPEN pea_cluster (not signed off): 26 passed; open: ir

That run was already the second step on the drop. The two fixes below were
each judged on sign-off's own IR solution (``build/signoff/pea_cluster/ir``)
before the flow was changed, and the fourth whole run, on commit 2ea6b86,
signed the cluster off::

    PASS  slack        36 of 36 items passed, 143 s
    PASS  electrical   13 of 13 items passed
    PASS  bench        15 of 15 items passed, 701 s
    PASS  gatesim      24 of 24 items passed, 718 s
    PASS  power        3 of 3 items passed, 785 s
    PASS  drc          3 of 3 items passed, 804 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 842 s
    SIGNOFF PASS pea_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=2645.4 wire_length_um=1.5415e+05 power_mw=55.556 period_ns=1.111 setup_slack_ns=0.076418 hold_slack_ns=0.014289

Cause and fix
-------------

Every hot spot of the drop lay at the end of a row segment beside a
memory's halo, where the M1 rails are fed from one side only, and each was
under a large clock buffer. The rail is 18 nm wide, about 70 ohm for every
micron, so a buffer 2 to 4 um from the nearest M5 strap's via stack raises
its rail by several millivolts:

* The two clock buffers of each data memory (``wclk`` and ``rclk``) stood
  in front of the pins, past the halo, 3.8 um from the nearest strap. The
  worst of them made 1.13% on VSS at (85.97, 100.98). Each memory clock
  buffer now stands on the first ground strap in front of its pin.
* That left a tree buffer 2 um from its strap at a row's end as the worst
  (1.071%). After the tree is built, each tree buffer now moves to the
  nearest ground strap within half a pitch (2.7 um) whose place lies inside
  its row, and legalization places it there. 130 of the tree buffers moved.

.. list-table::
   :header-rows: 1

   * - Item
     - Second whole run
     - Third whole run
     - Fourth whole run
   * - ``drop/VDD``
     - 0.84%
     - 0.592%
     - 0.475%, at ``clkbuf_0__0336_``
   * - ``drop/VSS``
     - 1.13%
     - 1.071%
     - 0.923%, at ``clkbuf_leaf_90__0336_``
   * - Setup at SS, hold at FF
     - +76.0 ps, +14.1 ps
     - +67.5 ps, +14.2 ps
     - +76.4 ps, +14.3 ps
   * - Power with the SRAM estimates
     - 55.7 mW
     - 55.6 mW
     - 55.6 mW

The moved buffers cost no timing. The register tree's insertion at SS is
278 to 309 ps (mean 289.5, skew 31.0 ps), the memories' 296 to 330 ps, and
at FF 144 to 173 ps and 154 to 185 ps, from the final stage's clock report.

Own checks on this build
------------------------

``make slvt-share-pea_cluster``: 560 SLVT cells of 19,304 (2.90%).
``make chains-pea_cluster`` and ``make scan-shift-pea_cluster``: all 20
chains shift, with their two lockup latches. The floorplan check on the
routed DEF measures 48.9% utilization, against the specification's 53%
(``make check CHECK_DEF=build/pea_cluster/final.def``), which stays open.

Not checked
-----------

The drc deck ran on 36 of the die's 110 windows, as sign-off draws them.
The M2 rail trial that preceded these fixes (M2 followpins over the M1
rails, which would halve the rails' resistance) was stopped in detailed
routing, still at 30 to 74 violations after nine passes, and is not kept.
