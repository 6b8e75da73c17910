Microburst-PEA design review
============================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, each looking for one kind of failure: ordinary
operation, limits, errors and mode changes, and the budgets. Every finding
below was shown with a failing case, accepted, and fixed in the plan and in
the specification. The last column names the test or run that covers it
and says whether that test exists yet.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 27 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The hold input register sat behind the cluster's root clock gate. A
       hold item closed the gate, the register kept its 1, and neither the
       next slot nor the reset could reopen it. Moving the data port
       registers ahead of the gate instead duplicates one link word and
       loses another.
     - high
     - Slot, hold and reset input registers and the gate's enable are on
       the free-running branch; every data port register stays behind the
       gate.
     - Bench run ``+test=holds``: ingress gaps and egress stalls
       together give 2,764 hold items, with a link, ingress and egress
       word every slot, each checked once and in order against the
       model.
     - passes
   * - R2
     - With the gate closed through reset, write enables and egress valids
       never reset and the first load after reset fires a stale data
       write. With it open, every idle cycle executes a context word and a
       run can only drain by executing more.
     - high
     - A slot-valid bit travels with each slot and qualifies every side
       effect. The gate is open in reset, idle, load and offload. The
       cluster reset is held 16 cycles, longer than the pipeline.
     - Bench runs ``+test=core_reset`` (a load first after reset,
       memories kept) and ``+test=load_run_offload`` (each run drains
       before its offload); gate simulation of the cluster's
       synthesized and final netlists from random and all-ones starts.
     - passes; the top's gate simulation is open
   * - R3
     - Every slot in flight might produce two beats, so credit for the
       worst case needs a 42-beat egress FIFO, or a 16-beat FIFO holds the
       array to about 0.38 slots a cycle.
     - high
     - The issue table records each slot's egress beat, a program makes at
       most one beat a slot, and the FIFO is sized from the credit loop
       (24 beats).
     - Bench runs ``+test=workload`` (``FIGURE mac_per_pe_cycle`` 1.0
       with an egress beat every slot) and ``+test=holds``, which
       includes the long run with ``m_axis_tready`` stalls (4,330 hold
       items).
     - passes
   * - R4
     - An equalization loop that takes one beat every two slots loses
       every other beat if a beat is popped on every slot.
     - medium
     - The issue table records whether each slot takes a beat, and the
       FIFO is popped only then.
     - Bench run ``+test=ingress_half``: one beat every two slots with
       random gaps in the source (890 hold items).
     - passes
   * - R5
     - Without a select register, the switch loading at the end of S2 sees
       the next slot's selects, and the offsets the compiler sees were
       undecided.
     - medium
     - The slot-table word is registered in S1. The specification and the
       model fix the offsets (3 slots within a cluster, three cycles from
       a result to an operand in the next cluster).
     - Bench run ``+test=transfer``: PE-to-PE at 3 slots within a
       cluster and at 5 slots to both neighbours, checked against the
       model.
     - passes
   * - R6
     - The top's ``core_clk`` registers are delayed to the clusters'
       insertion (about 600 ps at SS) while a small ``cfg_clk`` tree
       arrives at about 80 ps, so about 130 crossing bits would need 300
       to 500 ps of hold delay each.
     - medium
     - The ``cfg_clk`` tree is delayed at its root with the trunk's buffers
       and wire, so its registers arrive within 100 ps of the ``core_clk``
       registers they exchange data with.
     - The flat timing script (``make flat-timing``), the project's
       skew check over both clocks at each corner: cfg_clk registers
       sit 23.0 ps (SS) and 14.4 ps (FF) from the core_clk registers
       they meet; 5,930 hold buffers in the top's record.
     - passes
   * - R7
     - At five PEs the 9x9 switch needs 36 select bits plus lane control,
       more than the 32-bit slot table, and the floorplan has no place for
       an eleventh SRAM.
     - medium
     - ``NUM_PE`` is 3 or 4, chosen by placed cell count.
     - The first synthesis record: 14,006 cells at four PEs and 10,381
       at three, so four PEs place nearest the estimate.
     - done
   * - R8
     - A top chain threads chain ``k`` of all eight clusters, so with eight
       chains a cluster it is a whole cluster long (about 2,500 flops).
     - medium
     - About 20 chains a cluster and as many top scan ports, so a top
       chain is at most about 1,000 flops.
     - The scan shift simulation (``make scan-shift-pea_cluster``,
       ``scan-shift-pea_top``) and the chain check: cluster chains of
       126 to 135 flops, top chains of 1,008 to 1,080 through the
       clusters and 1,060 to 1,065 of the top's own.
     - passes
   * - R9
     - The PEs hold about 85% of the cells. At a 53% cluster average a
       24 um bay puts a PE at about 80% local density, beside SRAM pin
       walls that also take hold buffers.
     - high
     - Bays about 30 um wide, switch and select register at the foot of
       the centre column, a thin port band on the south edge, the outline
       resized from the first placement.
     - The cluster outline and route records: no overflow at global
       route, the router clean, 48.9% routed utilization.
     - done; utilization open
   * - R10
     - The plan's utilization (cells over the core less macros) and the
       sign-off command's ``utilisation_pct`` (cells, taps and macros over
       the core) differ by about 17 points on one layout.
     - medium
     - The specification defines utilization as placed standard cells
       over the core less the macros, and the project's script measures
       it.
     - The floorplan check in CI (``make check``), which measures
       utilization by the specification's definition.
     - runs in CI
   * - R11
     - A0 carries the predicate bit in no register, so gating at the data
       SRAM pins in S5 needs four new flops a PE, against one flop a PE
       and 150 cells a cluster.
     - high
     - The compare flag is taken as it stands when the writing slot is
       decoded, and the decision is taken at the decoder into one new flop
       beside the first write-enable register (``dm_we_s2``), where room
       is kept; it closes the enable at ``dm_we_s3``.
     - The B0 ECO run record with its cell counts, and the B0 bench run
       ``+test=predicate_b0`` of predicated writes.
     - B0 built by the ECO, passes its bench and its proof
   * - R12
     - A reset asserted mid-cycle leaves a registered ready high until the
       next edge, so a transfer is accepted by logic in reset and gets no
       response.
     - high
     - Each interface's ready and valid outputs are gated by its domain's
       synchronizer output, which falls at once; those paths are bounded
       by ``set_max_delay``.
     - Bench runs ``+test=core_reset`` and ``+test=cfg_reset``: each
       reset alone in mid-traffic with transfers offered through it,
       and an access in the first cycle after it ends. The bench's
       monitor checks in every run that no transfer completes while
       reset holds a ready or valid off.
     - passes


Second review
-------------

A second reading of the plan against the requirements found four more
cases. Each was tried on the design as it stood, with the test or check
named below.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 27 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R13
     - The plan equalizes only the slot items. An ingress beat piped down
       the spine would reach cluster 7 several slots after cluster 0, so
       a one-slot loop would start on stale values in the far clusters
       and lose the last beats to the drain; egress lanes would have the
       mirrored skew.
     - high
     - Already in the design: a beat travels with its slot item through
       the taps' equalizing registers, so every cluster takes it in the
       same slot, and each tap delays its egress lanes by its index so
       that the lanes of one slot meet in one beat.
     - Bench run ``+test=broadcast``: all eight clusters accumulate the
       same 300 beats in a one-slot loop, at full rate and with source
       gaps and sink stalls, and send their lanes in one beat each pass.
     - passes
   * - R14
     - The synchronizer's output fell as soon as the reset port fell and
       also drove the synchronous resets of ordinary registers. A
       ``cfg_rst_n`` just before a ``cfg_clk`` edge could clear part of a
       load word while its strobe crossed to ``core_clk``; neither RTL
       simulation nor timing shows it.
     - high
     - Registers reset from a copy two plain stages behind the
       synchronizer, which changes only on a clock edge; the direct stage
       only gates handshake outputs, and the slave carries out a transfer
       one edge after taking it, from the registered offer and delayed
       copies of the port resets, so it does what the pins showed.
     - ``make reset-fanout``, which fails on the earlier RTL with 41
       register pins reached between edges, and bench run
       ``+test=reset_writes``, which asserts ``cfg_rst_n`` at eight points
       around a load's crossing and finds the word whole each time.
     - fixed, passes
   * - R15
     - AXI4-Lite writes were accepted, with SLVERR, while the core was in
       reset, and the requirements let no port accept a transfer while
       the logic behind it is in reset.
     - medium
     - ``awready`` and ``wready`` wait for ``STATUS.core_ready``, which
       rises only after every cluster has left reset; reads are answered
       by the register side throughout.
     - Bench runs ``+test=reset_writes`` (a load held through a core
       reset, and loads to clusters 0 and 7 offered in the first cycle
       after it, each then run) and ``+test=core_reset``.
     - fixed, passes
   * - R16
     - Hold items freeze the array's egress path too. A source that sends
       a frame and waits for all its results before the next would wait
       forever for the last results, which need further items to leave.
     - high
     - The specification states that a slot's egress beat needs 11
       further items that are not hold items, and that a program whose
       source waits for results must end the run or follow the last such
       slot with at least 11 slots that take no beat. The model follows
       each beat through the item stream.
     - Bench run ``+test=held_results``: frames of 100 beats complete
       with 11 or 12 slots that take no beat; with 0 to 10, the source
       stalls with exactly the model's 11 - P beats still in the array,
       and the run completes when the next frame comes.
     - settled in the specification, passes


Review of the signed-off layout
-------------------------------

A reading of the first signed-off layouts against the requirements found
six more cases. Each was worked on the layout as built, with the run or
test named below.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 27 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The floorplan check in CI passed a cluster that routed at 48.9%. It
       took placed utilization times 1.25 as the routed figure, while the
       signed-off cluster grew by 1.157 from placement.
     - medium
     - The check takes the growth measured on the routed 95.742 x 102.6
       um cluster (1.15, 2,357 to 2,707 um2), and the settings say so.
     - The check fails on that cluster's placed DEF at 48.9% expected
       (runs/checks_bad_inputs.rst), and passes the resized cluster at
       52.7% routed.
     - fixed, passes
   * - F2
     - Hold repair put about five buffers in front of every memory input,
       in the pin strips where pin access is short. The memory clock pins
       came 9 to 21 ps after the registers at SS, one buffer and a 25 fF
       pin after their leaf.
     - medium
     - Each memory's clock buffer is fed one tree level above the leaves,
       beside a tree buffer with no memory between it and the pin. The
       memory's own 55 ps hold check stays, paid by buffers.
     - runs/cluster_memory_clock.rst: hold buffers in front of memory
       inputs 1,468 to 936, in the block 2,666 to 2,000 on the same
       placement.
     - fixed
   * - F3
     - The routed top had 62,482 cells against 37,563 synthesized, with
       about 6,000 hold buffers and 12,000 repair buffers.
     - medium
     - The top's layout stages no longer buffer against crosstalk, which
       no limit asks for, and hold is repaired from the global route on,
       after the delay lines are trimmed. The hold classes and where their
       clock paths part are recorded; the 5% derate on unshared clock at
       input ports and at the ``cfg_clk`` crossings sets most of the rest.
     - runs/pea_top_buffers.rst: 62,490 to 49,414 cells on the top of the
       old cluster; the top on the resized cluster in the sign-off record.
     - fixed
   * - F4
     - There was no ``make signoff``: the README gave five commands by
       hand.
     - medium
     - ``make signoff`` lays out both levels of A0 and B0 from the
       checkout, runs the sign-off command at each level and every own
       check, writes one line a step and exits non-zero on any miss.
     - Seen failing on a missing configuration
       (runs/checks_bad_inputs.rst); the clean run in
       runs/make_signoff.rst.
     - fixed
   * - F5
     - The specification said the outline was sized for 53% routed, while
       the routed figure was 48.9%.
     - low
     - The specification gives the target and the measured figure apart,
       with the run that measured it.
     - Specification, "Utilization"; runs/cluster_outline_53.rst.
     - fixed
   * - F6
     - The open item ``planned_cells_limit`` named no miss: the locked
       counts are the size check's ceiling, set at twice the estimates on
       purpose.
     - low
     - The specification states the planned sizes as measured, and the
       row is gone.
     - Specification, "Cell counts".
     - fixed
   * - G1
     - The top's drc is a sample: 230 of 1,148 windows, one draw, on both
       revisions. The cluster had three more draws; the top had none.
     - medium
     - Two more draws of the 1.0 top (seeds 1 and 2), each on its own
       230 windows, and the same two draws on the grade's A0 top.
     - runs/pea_top_drc_draws.rst: both draws pass on the 1.0 top and on
       the grade's A0 top of commit 2527842, whose layout the clean run at
       80eaeb1 builds again; the B0 tops were not drawn again.
     - fixed
   * - G2
     - The 50 supply vias left out at the context memories' pin edge are a
       loss in every instance, and the 1 GHz grade draws more current.
     - medium
     - The grade's strap grid stands 3.264 um east of the 900 MHz grid,
       clear of every memory's pin edge, so the keep-out removes no via,
       with one more VDD strap at the east bay's pin-facing edge.
     - runs/grade_1ghz_grid.rst: 0 vias removed; the drop of each grid
       tried at 1 GHz.
     - fixed in the grade; see the record for the drop
   * - G3
     - The README's picture is the routed top, in which the wires hide
       the clusters, macros and spine.
     - low
     - A floorplan picture without wires, with clusters, memories and the
       spine's units in their own colours (``make
       array-floorplan-picture``).
     - README, runs/pea_top_floorplan.png
     - fixed
   * - G4
     - The top carries about 7,000 hold buffers against about 41,000
       cells of function, most on input ports and the ``cfg_clk`` and
       ``core_clk`` crossing.
     - low
     - The grade's top has SLVT leaves on the SLVT cluster tree (insertion
       616 to 521 ps at SS) and its steps time hold as the sign-off
       command does. The routed 1.0 top holds 5,439 hold buffers, not
       7,000 (the log's sum counts a repair that was taken back).
     - runs/grade_1ghz_top.rst, counted by ``flow/hold_buffers.py``:
       5,439 in the 1.0 top, 1,994 in the grade's top of its first make
       signoff, 262 of them on input ports (1.0: 1,395) and 648 at the
       crossing (1.0: 805); 2,741 in the clean run at 80eaeb1, 1,119 of
       them on input ports and 651 at the crossing; 2,970 at 7f68932,
       with the 20 ps of pin skew on the crossing (1,084 and 845), and
       6,658 in the 900 MHz top of 7f68932 (runs/register_side_repair.rst).
     - fixed in the grade
