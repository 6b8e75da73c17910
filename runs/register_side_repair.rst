Register side at resets, clock pin skew, and the tops laid out again
=====================================================================

Three faults of the AXI4-Lite slave at resets, found by the bench's newer
checks, were repaired in the RTL, and the top's constraints now model the
20 ps that the integration notes allow between the ``core_clk`` and
``cfg_clk`` pins. Both change the top alone, so the tops of both grades
were laid out again; the clusters are unchanged. Two own scripts were
mended on the way: the flat timing check now fails on negative slack, and
the hand-off SDCs are those of their grade.

The bench
---------

The bench checks that ``bvalid`` and ``rvalid`` are low while
``cfg_rst_n`` is asserted and that ``awready`` and ``wready`` are low while
``core_rst_n`` is asserted, sends COMMAND writes with op 0 and 3 while a
run is busy in ``core_reset``, and ends ``reset_writes`` with four writes
(LOAD_DATA_HI and RUN, half and one and a half core cycles before the edge
that would take them) met by ``core_rst_n``, each of which must be carried
out if it is answered OKAY. The sign-off command's bench check (``signoff
run signoff/pea_top.toml --only bench``):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset``
     - ``cfg_reset``
     - ``reset_writes``
     - bench items
   * - 430d6bd
     - fail: IRQ_STATUS reads ``0x4`` after the unknown ops
     - fail: ``bvalid or rvalid not low while cfg_rst_n is asserted``
     - fail: the same
     - 13 of 16
   * - a052ffb and e54146e
     - pass
     - pass
     - pass
     - 16 of 16 (A0 and B0)

Causes and repair, in ``pea_axil_slave``:

* ``command_error`` did not exclude an unknown op, so op 0 or 3 while busy
  set ``IRQ_STATUS.error``. Only a RUN or OFFLOAD command or a LOAD_DATA_HI
  refused because the array is busy sets it now.
* ``bvalid`` and ``rvalid`` reset from the register copy of the
  synchronizer, two edges behind its port copy, and were not gated at the
  pins. Both are gated by the ``cfg_rst_n`` port copy now, like the readies.
* A write was taken whenever the registered ready was high, and a command
  or load was refused only once ``core_ready`` had fallen, three core edges
  after the reset. The write readies are now gated at the pins by a
  ``core_rst_n`` port copy as well, and the register side carries out a
  transfer one ``cfg_clk`` edge after the edge that took it: it registers
  the offer, the address, data and strobes, and plain delayed copies of
  both port resets, so that it acts on exactly the pins' decision while no
  reset reaches a register between edges. ``make reset-fanout`` lists the
  two delayed copies as delay stages and passes. Reads go the same way, so
  the pop of an OFFLOAD_DATA read at ``cfg_rst_n`` that the pins never
  showed is gone too. A read now takes at least three ``cfg_clk`` cycles
  and a write four, one more than before.

The top's coverage and mutant checks passed on e54146e (``--only
lock,design,bench,coverage,mutants``), as did ``reset-x-rtl`` and
``reset-x-netlist``.

Layouts of the 1 GHz top
------------------------

The grade's top was laid out first, since it has the least margin. Slacks
are the flow's own after detailed routing, in ps:

.. list-table::
   :header-rows: 1

   * - Commit
     - Setup at SS
     - Hold at FF
     - Worst path
   * - a052ffb
     - -354.2
     - -13.9
     - ``u_core_reset_sync.second`` to ``s_axil_awready``
   * - e54146e
     - -18.3
     - +7.3
     - ``u_axil_slave.run_range[0]`` to ``scan_out[31]``
   * - 7f68932
     - +25.0
     - +7.3
     - ``m_axis_tready`` to ``u_egress_fifo.m_axis_tdata[82]``

At a052ffb the write readies took their gate from the ``core_clk``
synchronizer's port copy. Its clocked release made a path from a
``core_clk`` register to a ``cfg_clk`` output of one core period, against
the 1,100 ps output budget, which cannot close::

    u_core_reset_sync.second$_DFF_PN0_ (core_clk) -> s_axil_awready (cfg_clk)
     -55.00 2443.11   inter-clock uncertainty
   -1100.00 1343.11   output external delay
            -354.21   slack (VIOLATED)

Commit e54146e gives the register side its own synchronizer of
``core_rst_n`` on ``cfg_clk``, placed with the other west synchronizers.
It falls with the reset as before and releases on a ``cfg_clk`` edge, so
the gate's path stays within ``cfg_clk``.

The next layout missed on ``scan_out[31]`` alone. Chain 31 holds the top's
``cfg_clk`` flops at the west end and crosses the die on its own repeaters
to its port on the east edge, and in ``func`` its port was timed against
``core_clk``. That made its last hop a ``cfg_clk`` to ``core_clk`` path of
one core period, which the 20 ps of pin skew now on every such path took
below the 500 ps budget. Commit 7f68932 counts chain 31's ports from
``cfg_clk``, the clock of its data, with the same budget.

On the layout of 7f68932 the sign-off command's slack and electrical
checks (``--only slack,electrical``) passed: setup +29.3 ps at SS and hold
+4.5 ps at FF, timed with the cluster's views. The same checks on the
900 MHz top of 7f68932 read +87.5 ps and +6.5 ps. The 900 MHz top's own
figures after routing were +40.5 ps and +5.2 ps.

Flat timing
-----------

``flow/flat_timing.tcl`` now exits 1 when the setup WNS at the slow corner
or the hold WNS at the fast corner is negative. It was seen to fail on the
1 GHz top of 7f68932 with two bad constraint files of our own, run by
``make flat-timing-slow`` and ``flat-timing-fast`` with ``SDC_FUNC``
pointing at them and the top's views held as they were (``make -o``)::

    # grade_period 800
    setup WNS -168.3 ps, TNS -120206.5 ps
    flat_timing: FAIL setup WNS -168.3 ps at the slow corner

    # 200 ps of hold uncertainty on every clock
    hold WNS -182.7 ps, TNS -10196678.0 ps
    flat_timing: FAIL hold WNS -182.7 ps at the fast corner

A first try of these runs without ``-o`` let make rebuild the grade's top
from synthesis with the bad file, since the constraints are inputs of
every layout stage. It was stopped at the clock tree, and the top was
built again from the committed constraints at 4 threads; the clock tree
stage then wrote a database equal to the first one by content, so no
later stage ran and the final DEF kept its checksum.

With the committed constraints the grade's flat timing passes: setup
+31.7 ps at SS (+2.3 ps before), hold +7.3 ps at FF (+10.5 ps),
``core_clk`` skew 50.0 ps at SS and 31.6 ps at FF, and the ``cfg_clk``
registers at most 30.4 ps from the ``core_clk`` registers that they meet.

Hand-off constraints
--------------------

``flow/common/handoff.tcl`` read ``constraints/<level>.<mode>.sdc`` in
every grade, so the 1 GHz hand-off held the 900 MHz clocks and budgets. It
now reads the grade's file of the mode, as every layout stage does, and
fails unless each clock of the written SDC has the period of the level's
design description in the grade (10 ns in ``shift``). Told to expect
1,111 ps on the 1 GHz cluster, it failed::

    Error: handoff.tcl, 53 handoff: build/pea_cluster_1ghz/pea_cluster.func.sdc gives core_clk a period of 1000.0000 ps where its grade and mode want 1111 ps

and with the grade's own figure it wrote ``core_clk`` at 1000 ps in
``func`` and 10000 ps in ``shift``.

Hold buffers
------------

The extra 10 ps of hold uncertainty on the crossing, with 20 ps more of
pin skew, shows in the hold buffers (``flow/hold_buffers.py`` on each
routed top):

.. list-table::
   :header-rows: 1

   * - Class
     - 900 MHz, 1.0
     - 900 MHz, 7f68932
     - 1 GHz, 80eaeb1
     - 1 GHz, 7f68932
   * - input port to register
     - 1,395
     - 1,822
     - 1,119
     - 1,084
   * - register to output port
     - 284
     - 216
     - 136
     - 28
   * - ``cfg_clk`` and ``core_clk`` crossing
     - 805
     - 1,313
     - 651
     - 845
   * - cluster to tap
     - 68
     - 63
     - 394
     - 393
   * - tap to neighbouring tap
     - 562
     - 1,057
     - 80
     - 73
   * - tap to tap, same stretch
     - 194
     - 150
     - 39
     - 27
   * - top control
     - 2,131
     - 2,037
     - 322
     - 520
   * - total
     - 5,439
     - 6,658
     - 2,741
     - 2,970

Why the input ports of the 1 GHz top hold so many more buffers than the
grade's first whole run (262) was not traced.
