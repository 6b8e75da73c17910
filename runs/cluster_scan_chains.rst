Cluster scan chains
===================

The stitch stage threaded the 2,611 scan flops of the placed cluster into
20 chains, each from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on
the east edge. ``flow/README.rst`` (Scan chains) gives the method: bands of equal flop count
in the regions between the context memory columns, one band of each region
a chain, then short stretches reversed where that saves wire.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops a chain
     - Flops in all
     - Lockup latches
     - Chain length (um, pin to pin)
   * - 20
     - 126 to 135
     - 2,611
     - 2, both in chain 2
     - 159 (chain 0) to 418 (chain 17), 5,600 in all

The 11 flops of the free-running branch sit at the foot of the centre
column and form one stretch of chain 2, which is why that chain holds 135
flops and chain 3 only 126. A top chain through the eight clusters holds at
most 1,080 flops. Chain lengths grow from south to north, since the upper
bands lie further from the scan pins at 3 to 8.5 um.

``make check-chains`` on the stitched block::

    pass 20 chains from scan_in on the west edge to scan_out on the east edge
    pass chains of 126 to 135 flops, 2611 in all
    pass 2 crossings between clock branches, 2 lockup latches
    pass the chain list gives every chain in the traced order
    check_chains: all rules hold

and on the routed block (``CHAINS_STAGE=final``), where it traces the chains
through the hold buffers, the same four lines. To see it fail, we bypassed
``scan_lockup_2_0`` in a copy of the stitched database (the flop after it
took the flop before it directly) and checked that DEF::

    FAIL chain 2 passes from u_clock_gate.u_cell to core_clk at slot\[0\]$_DFF_P_ without a lockup latch
    check_chains: 1 violations

A copy with a flop of chain 5 put back on its own D failed on the broken
chains and on 259 flops that no chain reached, and a chain list with two
flops of chain 3 swapped failed on that chain. These copies were made by
hand for this run and are not kept.

Setup
-----

Each scan input hangs on the QN of the flop before it, and some of those
outputs are late. Right after stitching the worst setup slack fell from
+101.6 to +23.0 ps, on ``pe[3].u_pe.operand_b[1]``, whose QN drives the
multiplier and now a scan input as well (195 ps clock to output)::

     195.03  195.03 ^ pe[3].u_pe.operand_b[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
      23.03   slack (MET)

A setup repair in the stitch stage moved the scan loads off the late
outputs and brought the slack to +55.8 ps.

.. list-table::
   :header-rows: 1

   * - Block
     - WNS (ps)
     - Cells
   * - placed
     - +101.6
     - 15,332
   * - stitched, before repair
     - +23.0
     - 15,352
   * - stitched, after repair
     - +55.8
     - 15,350

Equivalence
-----------

The first proof of the stitched netlist ended with no answer (exit 2)::

    hints: ladder: control-hazard: scan_lockup_2_0 has no partner of its own in the golden

The checker's rule against clock pulses that the RTL lacks stops at the
lockup latches. Dropping the latches from the proof left their outputs
undriven, which the checker refused (exit 3). With that rule off for the
stitched stages the proof passed in a minute, with ``scan_en`` and
``scan_mode`` held at 0 and the scan outputs taken off both sides.

Not checked
-----------

No shift was simulated, so the chain order in ``scan_chains.txt`` and the
inversion of each ``SDFHx1`` are checked only by the trace. In 23 of the 40
places where a chain crosses a context memory column, its two flops lie
above the south band, so the crossing goes through a stack gap, which is
the most crowded spot of the global route.
