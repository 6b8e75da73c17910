First synthesis of both levels and the PE count
================================================

Both levels were synthesized at 1.111 ns against the slow corner libraries
(RVT, LVT and SLVT), with the constraints in ``constraints/``. The cluster was
built with its nine memories as macros, once with the RTL's default
``NUM_PE`` of 4 and once with ``NUM_PE=3``. The top was built with
``pea_cluster`` as a black box. Both trial clusters were then taken through
the whole flow to placement in the same outline.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - Placed cells (and taps)
     - Standard cell area placed (um2)
   * - One PE
     - 3,086 to 3,188
     - 600
     - 3,006 to 3,147 named in the PE, repair buffers not counted
     - about 430
   * - Cluster, ``NUM_PE`` = 4
     - 14,006
     - 2,611
     - 15,332 (2,140)
     - 2,342
   * - Cluster, ``NUM_PE`` = 3
     - 10,381
     - 2,031
     - 11,345 (1,978)
     - 1,801
   * - Top, its own cells
     - 37,123
     - 11,999
     - not placed
     - 5,875 (synthesis)

Neither PE count comes near the planned 26,000 cells a cluster. Four PEs
place 17,472 cells with taps and three place 13,323, so ``NUM_PE`` stays at
4, the RTL's default, and the top instantiates the cluster without an
override. The planned size was about 40% high, and the cluster outline
shrinks accordingly (see the outline records).

The top has 2.6 times its planned 14,000 cells. Its flops are mostly
storage: the egress FIFO holds 4,016 of them (30 entries of 129 bits), the
slot counter 915 (the issue table), the ingress FIFO 782 and each spine tap
668 to 737.

Libraries and cells
-------------------

Every flop maps to ``DFFHQNx1`` to ``x3``, since ``DFFHQx4`` is barred; the
scan stage swaps all 2,611 for ``SDFHx1`` to ``x3``. SLVT cells are 2.5% of
the synthesized cluster and 5.1% of the placed one, against a limit of 35%.

The sums are built from full-adder cells (``FAx1``). The accumulate loop
(``clear_s4`` and ``product_sum`` through the 40-bit add to ``accumulator``)
meets with about 100 ps at placement, not the half period the plan expects,
and the Booth multiplier into ``product_sum`` is the worst path of the
cluster (+101.6 ps, PE3), where single ``FAx1`` stages take up to 130 ps
under load. Both
meet, so no RTL change follows yet; the margin is small for what the clock
tree and the wires will take.

Register names follow synthesis, not the RTL's ``_reg`` convention. The B0
register is ``pe[k].u_pe.dm_we_s2$_SDFF_PP0_``, and the layout scripts find
it by ``*u_pe.dm_we_s2*``.

Equivalence
-----------

``make equivalence`` proved both the synthesized netlist and the placed
netlist (with scan flops and repair buffers) equal to the RTL, with
``scan_en`` and ``scan_mode`` held at 0. Registers were matched freely, not
one to one, and the memories were compared at their pins.

Not checked
-----------

The top's synthesis estimate misses 1.111 ns by 39 ps, on the path from
``s_axil_arvalid`` to ``u_axil_slave.s_axil_rdata``; the top is not placed
by this flow yet. Hold is not judged before the clock tree.
