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
     - Bench run with hold items in mid-run, which checks that every link,
       ingress and egress word arrives once and in order.
     - open
   * - R2
     - With the gate closed through reset, write enables and egress valids
       never reset and the first load after reset fires a stale data
       write. With it open, every idle cycle executes a context word and a
       run can only drain by executing more.
     - high
     - A slot-valid bit travels with each slot and qualifies every side
       effect. The gate is open in reset, idle, load and offload. The
       cluster reset is held 16 cycles, longer than the pipeline.
     - Bench runs of a load right after reset and of a run's drain; gate
       simulation from random starts in sign-off.
     - open
   * - R3
     - Every slot in flight might produce two beats, so credit for the
       worst case needs a 42-beat egress FIFO, or a 16-beat FIFO holds the
       array to about 0.38 slots a cycle.
     - high
     - The issue table records each slot's egress beat, a program makes at
       most one beat a slot, and the FIFO is sized from the credit loop
       (24 beats).
     - The sustained workload (``FIGURE mac_per_pe_cycle``) with egress,
       and a run with ``m_axis_tready`` stalling in mid-run.
     - open
   * - R4
     - An equalization loop that takes one beat every two slots loses
       every other beat if a beat is popped on every slot.
     - medium
     - The issue table records whether each slot takes a beat, and the
       FIFO is popped only then.
     - Bench run at one beat every two slots with gaps in the source.
     - open
   * - R5
     - Without a select register, the switch loading at the end of S2 sees
       the next slot's selects, and the offsets the compiler sees were
       undecided.
     - medium
     - The slot-table word is registered in S1. The specification and the
       model fix the offsets (3 slots within a cluster, three cycles from
       a result to an operand in the next cluster).
     - Bench run of PE-to-PE transfers within a cluster and into the next
       cluster, checked against the model.
     - open
   * - R6
     - The top's ``core_clk`` registers are delayed to the clusters'
       insertion (about 600 ps at SS) while a small ``cfg_clk`` tree
       arrives at about 80 ps, so about 130 crossing bits would need 300
       to 500 ps of hold delay each.
     - medium
     - The ``cfg_clk`` tree is delayed at its root with the trunk's buffers
       and wire, so its registers arrive within 100 ps of the ``core_clk``
       registers they exchange data with.
     - The skew script over both clocks at every corner, and hold buffer
       counts in the run records.
     - open (clock tree not built yet)
   * - R7
     - At five PEs the 9x9 switch needs 36 select bits plus lane control,
       more than the 32-bit slot table, and the floorplan has no place for
       an eleventh SRAM.
     - medium
     - ``NUM_PE`` is 3 or 4, chosen by placed cell count.
     - The first synthesis record in the run records.
     - open
   * - R8
     - A top chain threads chain ``k`` of all eight clusters, so with eight
       chains a cluster it is a whole cluster long (about 2,500 flops).
     - medium
     - About 20 chains a cluster and as many top scan ports, so a top
       chain is at most about 1,000 flops.
     - The scan shift simulation through every chain, and the floorplan
       check of chain lengths.
     - open (chains not stitched yet)
   * - R9
     - The PEs hold about 85% of the cells. At a 53% cluster average a
       24 um bay puts a PE at about 80% local density, beside SRAM pin
       walls that also take hold buffers.
     - high
     - Bays about 30 um wide, switch and select register at the foot of
       the centre column, a thin port band on the south edge, the outline
       resized from the first placement.
     - The first placement's density and congestion maps and global route
       overflow in the run records.
     - open
   * - R10
     - The plan's utilization (cells over the core less macros) and the
       sign-off command's ``utilisation_pct`` (cells, taps and macros over
       the core) differ by about 17 points on one layout.
     - medium
     - The specification defines utilization as placed standard cells
       over the core less the macros, and the project's script measures
       it.
     - The floorplan check in CI.
     - open
   * - R11
     - A0 carries the predicate bit in no register, so gating at the data
       SRAM pins in S5 needs four new flops a PE, against one flop a PE
       and 150 cells a cluster.
     - high
     - The compare flag is taken as it stands when the writing slot is
       decoded, and the write is gated at the decoder ahead of the first
       write-enable register (``dm_we_s2``), beside which room is kept.
     - The B0 ECO run record with its cell counts, and the B0 bench run of
       predicated writes.
     - open (B0 not started)
   * - R12
     - A reset asserted mid-cycle leaves a registered ready high until the
       next edge, so a transfer is accepted by logic in reset and gets no
       response.
     - high
     - Each interface's ready and valid outputs are gated by its domain's
       synchronizer output, which falls at once; those paths are bounded
       by ``set_max_delay``.
     - Bench runs of each reset alone in mid-traffic, with an access in the
       first cycle after each reset ends.
     - open
