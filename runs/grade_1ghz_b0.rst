The 1 GHz grade: B0 ECO
=======================

B0 on the grade is the 900 MHz ECO script (``flow/pea_cluster/eco_b0.tcl``)
run on the grade's routed A0 cluster (``make b0-eco GRADE=1ghz``), with
the same RTL patch. On the grade's first routed cluster it added its 12
cells and routed them clean, and then stopped on its own check of the new
paths:

::

    eco_b0: new paths, worst setup slack 174.22 ps, worst hold slack -0.07 ps
    Error: eco_b0.tcl, 383 eco_b0: a new path misses timing, see build/pea_cluster_1ghz_b0/reports/eco_b0/eco_paths.txt

The miss was PE0's ``flag`` through the new NAND gate into the new
``write_allowed_s2`` flop at FF. The flop hangs on the leaf that clocks
``dm_we_s2`` (the ECO's rule), which came 36 ps after ``flag``'s leaf, and
the gate and its wire took 11 ps. The script now puts a delay buffer
(``BUFx2_ASAP7_75t_R``) between the gate and each new flop where a level's
settings name one (``b0_hold_buffer``), and the grade's do. The 900 MHz
settings name none, so its ECO is as before.

::

    eco_b0: 0 routing violations, 0 wiring faults
    eco_b0: new paths, worst setup slack 174.37 ps, worst hold slack 10.65 ps
    eco_b0: 16 cells added, 0 moved, 0 resized, 0 removed, 36 nets rerouted

Sixteen cells are added (two gates, a flop and a buffer for each PE),
against the allowance of 150.
