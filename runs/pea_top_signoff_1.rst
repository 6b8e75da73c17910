Top sign-off, first run
=======================

The first ``signoff run signoff/pea_top.toml`` was made on the routed top of
commit b83d2ac, with the cluster of commit 1114034 as its hardened block.
DRC was left out, because at the top it is most of a run, and so were
bench, coverage and mutants, which had passed on the same RTL. It passed 18
checks::

    PASS  slack        42 of 42 items passed, 686 s
            note: timed by the project's Liberty views as given, not flat: pea_cluster
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 428 s
    PASS  crossings    4 of 4 items passed, 169 s
    PASS  lvs          7 of 7 items passed, 529 s
    PASS  power        4 of 4 items passed, 690 s
            note: each pea_cluster counts with the 37.69 mW of its own run
    figures: power_mw=323.51 setup_slack_ns=0.03188 hold_slack_ns=0.01017

and failed these::

    FAIL  structure    fail unread_input: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
    FAIL  design       fail macros: 1 macros of the RTL are missing from "macros": pea_cluster
    FAIL  gatesim      fail pending/*: nothing fails under the pending row pea_top:gatesim: remove the row
    FAIL  electrical   fail slew/func/SS: 19 pins over; worst u_tap6.bus_data[56]$_DFF_P_/SE 0.3217 ns (at most 0.32)
                       fail port_buffers: 38 ports meet logic with no buffer or pad between: cfg_rst_n, s_axil_araddr[10], ...
    FAIL  ir           fail drop/VDD: 2.2533 % (at most 2), 15.8 mV at u_cluster4 (467.196, 88.073)
                       fail drop/VSS: 3.3493 % (at most 2), 23.4 mV at u_cluster3 (363.324, 88.117)
    FAIL  levels       fail pea_cluster: build/signoff/pea_cluster/report.json says FAIL
    ERROR goals        this run measured no figure bench_mac_per_pe_cycle (the bench was left out)

Causes and fixes
----------------

* The byte-address bits of AXI4-Lite are ignored by design, and are now
  allowed with that reason. The cluster is now named among the top's
  macros, and the pending row for the top's gate simulation, which passes,
  is gone (commit after b83d2ac).
* The slew of ``scan_en`` and the missing port buffers are the cluster's
  faults again, at the top's taps and AXI4-Lite inputs. The fix in the flow
  serves both levels.
* The drop is worst over the clusters in the middle of the row, with the
  grid fed over every M9 strap. The top's grid is being redesigned to be
  fed at bump sites, as the specification wants, and to meet 2.0%.
* ``levels`` follows the cluster's own run.
