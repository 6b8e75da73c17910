Further drc draws of the 1.0 top
================================

The sign-off command's drc check runs the deck on a sample of the die's
windows, and ``--seed`` draws another sample. The clean run at 7ee7f95
drew 230 of the top's 1,148 windows once for each revision. The drc check
alone then ran twice more on the routed A0 top of that run (the B0 top's
GDS differs only inside the clusters), each with its own ``--out`` and
``-j 4``::

    signoff run signoff/pea_top.toml --only drc --seed 1 -j 4 --out build/signoff/top_seed1
    signoff run signoff/pea_top.toml --only drc --seed 2 -j 4 --out build/signoff/top_seed2

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Result
     - Markers in the rules that stock blocks break too (not judged)
     - Time
   * - 1
     - 230 of 1,148
     - PASS, 3 of 3 items
     - 395,526 in 15 rules
     - 3,529 s
   * - 2
     - 230 of 1,148
     - PASS, 3 of 3 items
     - 395,538 in 15 rules
     - 3,473 s

Both draws passed. How many of the 1,148 windows the three draws cover
together was not counted, and draws may overlap, so the top's drc stays a
sample of at most 690 windows.

The grade's top
---------------

The same two draws ran on the 1 GHz grade's A0 top of commit 9efe9fe
(the top grid of run record "The grade top's static drop at the cluster
pins"), laid out in the working checkout at 4 threads, while the clean
runs of both grades went on beside them::

    signoff run signoff/pea_top_1ghz.toml --only drc --seed 1 -j 3 --out build/signoff_1ghz/top_seed1
    signoff run signoff/pea_top_1ghz.toml --only drc --seed 2 -j 3 --out build/signoff_1ghz/top_seed2

The clean clone of commit 2527842 built the same top: its ``final.def``
has the same SHA-256, and ``strmcmp`` finds its ``final.gds`` equal to the
one the draws read (the files differ only in the GDS time stamps).

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Result
     - Markers in the rules that stock blocks break too (not judged)
     - Time
   * - 1
     - 230 of 1,148
     - PASS, 3 of 3 items
     - 392,787 in 16 rules
     - 6,275 s
   * - 2
     - 230 of 1,148
     - PASS, 3 of 3 items
     - 393,301 in 16 rules
     - 6,318 s

The times are longer than the 1.0 draws' because the machine was shared
with the two clean runs. As for 1.0, the B0 top was not drawn again: its
GDS differs from A0's only inside the clusters.
