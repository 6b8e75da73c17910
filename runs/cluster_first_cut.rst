Cluster first cut
=================

The first cut of the cluster was the planned outline, 127.98 by 97.2 um,
with 30.9 um PE bays, a 16 um centre column and the memories 1.2 um apart in
their columns. It placed and met timing easily (worst setup slack +72.3 ps, no overflow in
the global route, 2.7% of the die over what detailed routing can fill), but
far too sparsely, and the floorplan check failed on utilization::

    pass keep-outs checked around 9 memories
    FAIL utilization 28.9% placed, 36.1% expected routed (growth 1.25), target 53.0% within 3.0

The planned outline came from 26,000 cells, and the cluster places 15,334
cells in 2,355 um2 (taps included), against 8,156 um2 of core less memories.

Resize
------

The outline was resized from this placed area. The growth from placement to
the routed block is taken as 25% until a routed run measures it: the clock
tree, the hold buffers in front of the memory inputs (some 1,200 inputs),
hold repair on the scan chains and the repair after the tree. The core less
memories then has to be 2,345 x 1.25 / 0.53, about 5,530 um2, and the core
about 9,810 um2 (the taps shrink with the outline). The memory columns fix the height at about 97 um, so the
first resize kept the height and narrowed the die to 100.98 um, which leaves
17.4 um PE bays. The outline record follows that run.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Core less memories (um2)
     - Utilization placed
     - Expected routed
   * - 127.98 x 97.2
     - 8,156
     - 28.9%
     - 36.1%
   * - 95.742 x 102.6 (final)
     - 5,539
     - 42.3%
     - 52.8%
