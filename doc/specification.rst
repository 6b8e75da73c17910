Microburst-PEA specification
============================

Microburst-PEA is the statically scheduled 16-bit DSP array of a 4T4R
small-cell baseband chip. It runs uplink channel estimation and MIMO
equalization from programs that the compiler lays out slot by slot, and it
is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C).

The host drives the array through three commands, as in the Fynbos thesis
(Section 4.4, "Operation"): it loads data, context words and slot tables,
runs a slot range a number of times while samples stream in and out, and
offloads the data memories. Everything that is seen at the ports and in the
registers is listed in the interface document; this document explains how
the array works and derives its sizes.

Organization
------------

The array has two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Clocks
   * - Cluster
     - ``pea_cluster``
     - 8
     - four PEs, slot sequencer, 8x8 switch, links, ingress and egress
       lanes, load and offload stages, 9 SRAMs
     - ``core_clk``
   * - Top
     - ``pea_top``
     - 1
     - eight clusters, AXI4-Lite slave, command sequencer, global slot
       counter, ingress distributor, egress collector, spine taps
     - ``core_clk``, ``cfg_clk``

The cluster is hardened once and placed eight times. Its sizing parameter
``NUM_PE`` defaults to 4 and the top instantiates the cluster without an
override. The switch is (``NUM_PE`` + 4) square, so four PEs give eight
inputs and eight outputs with 3-bit selects, which is what the 32-bit slot
table word holds. Five PEs would need 36 select bits and an eleventh SRAM,
so the cluster is built with three or four.

Slots
-----

Every core cycle is one slot. The global slot counter in the top sends one
*item* a cycle to all clusters, with the same latency to each of them:

* a *slot*: a slot index (0 to 255) with the valid bit set,
* an *idle item*: valid and hold both clear, which executes nothing,
* a *hold item*: the hold bit set and valid clear.

The slot index addresses each PE's context memory and the cluster's slot
table at once. A context word (64 bits) is one PE's instruction for that
slot, and a slot-table word (32 bits) gives the switch selects and lane
control for the slot. Programs are at most 256 slots long.

A hold item freezes the whole array for one cycle. Inside a cluster the
hold bit closes the array clock at the cluster's clock root
(``pea_clock_gate``), so every PE, switch, port register and SRAM keeps its
state. The slot, valid and hold input registers, the reset register and the
gate's enable sit ahead of the gate on the free-running branch, so a held
cluster always sees the next item. The spine stages in the top that belong
to the array (the egress taps and the egress collector) see the hold bit
with the same timing as the clusters and are clock-enabled by it.

We call the core clock edges at which the array clock ticks *array edges*.
The array edge that follows an item is always the edge at the end of the
cycle after the item reached the cluster pins, because the hold register
then holds that item's own hold bit, which is clear for a slot.

Pipeline
--------

Each slot moves through six stages. ``E0(s)`` is the array edge at which
the SRAMs capture slot ``s``'s index, and ``Ek(s)`` is the k-th array edge
after it. Stage Sk is the time between ``E(k-1)(s)`` and ``Ek(s)``; S0 ends
at ``E0(s)``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Ends with
   * - S0
     - slot index registered on the free-running branch and driven to the
       context SRAM and slot-table pins
     - SRAMs capture the index at ``E0``
   * - S1
     - context word decoded, register file read (two ports), data SRAM
       read address driven from the decoded word, slot-table word read
     - decoded controls, register operands, select register (``E1``)
   * - S2
     - data SRAM read data lane-selected, operand select, 8x8 switch
     - operand registers, link and egress output registers (``E2``)
   * - S3
     - 16x16 multiply to carry-save form, or the ALU operation
     - carry-save product or ALU result (``E3``)
   * - S4
     - 40-bit accumulate, shift and saturation, compare-select
     - accumulator, compare flag, result register, write controls (``E4``)
   * - S5
     - write back to the register file and the data SRAM
     - register file and data SRAM written (``E5``)

The valid bit travels down the pipeline with its slot and qualifies every
side effect: register file, data memory, accumulator and flag writes, the
result register, and the link and egress valids. Idle items, loads,
offloads and the drain at the end of a run therefore execute nothing.

The accumulate loop runs from the accumulator through a 3:2 compressor
(accumulator, product sum, product carry) and a 40-bit prefix adder back to
the accumulator select. It closes in one cycle with about half the period
to spare.

Distances the compiler sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the stage table, with ``s`` the producing slot and ``s + d`` the first
slot that sees the result:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - d
     - Reason
   * - result register
     - same-cluster PE operand or egress lane, through the switch
     - 3
     - result at ``E4(s)``, switch loads at ``E2(s+3)``
   * - result register
     - PE operand in the next cluster
     - 5
     - switch to link output at ``E2(s+3)``, link input one edge later,
       neighbour's switch one edge after that: three cycles from result
       to operand
   * - accumulator (MUL, MAC)
     - MAC or ACC of the same PE
     - 1
     - the accumulator loop closes in one cycle
   * - compare flag
     - SEL of the same PE
     - 1
     - flag and SEL both act in S4
   * - compare flag
     - predicated data write (B0)
     - 4
     - the flag is read at decode (S1)
   * - register file write
     - register file read
     - 5
     - written at ``E5(s)``, read ahead of ``E1``; no bypass
   * - data memory write
     - data memory read
     - 5
     - written at ``E5(s)``, read address captured at ``E1``

The compiler limit for a PE-to-PE transfer into the next cluster is four
cycles, so the three cycles above leave one spare. A register-file or
data-memory read closer than five slots to the write returns the old value.
At exactly four slots the data SRAM sees the read and the write to one row
at the same edge and returns the old row.

Processing element
------------------

A PE is a 16-bit datapath with a 16-entry register file in flops, a 40-bit
accumulator, a compare flag and a 16-bit result register. All values are
signed two's complement. Operand A and operand B each come from one of four
sources that the context word selects: a register-file port, the lane of the
data memory at the read address, the PE's switch output, or the immediate.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``op``
     - operation, below
   * - 7:4
     - ``dst``
     - register-file write index
   * - 8
     - ``rf_we``
     - write the result register to ``dst`` in S5
   * - 10:9
     - ``src_a``
     - operand A source: 0 register port A, 1 data memory, 2 switch,
       3 immediate
   * - 12:11
     - ``src_b``
     - operand B source, same encoding
   * - 16:13
     - ``reg_a``
     - register-file read index A
   * - 20:17
     - ``reg_b``
     - register-file read index B
   * - 36:21
     - ``imm``
     - 16-bit immediate
   * - 45:37
     - ``rd_addr``
     - data memory read sample address (row 8:2, lane 1:0)
   * - 46
     - ``dm_we``
     - write the result register to the data memory in S5
   * - 55:47
     - ``wr_addr``
     - data memory write sample address (row 8:2, lane 1:0)
   * - 62:56
     - reserved
     - ignored
   * - 63
     - ``pred``
     - predicate: ignored in A0; in B0 the data memory write proceeds only
       if the compare flag is set

Both operands that select the data memory read the same lane, since a PE has
one read address.

Operations
~~~~~~~~~~

``b4`` is ``b[3:0]``. ``sat16`` clamps to -32768 and 32767.

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Effect in S3 and S4
   * - 0
     - NOP
     - nothing
   * - 1
     - ADD
     - result = a + b, wrapping to 16 bits
   * - 2
     - SUB
     - result = a - b, wrapping to 16 bits
   * - 3
     - MUL
     - accumulator = a * b, sign-extended to 40 bits
   * - 4
     - MAC
     - accumulator = accumulator + a * b, wrapping to 40 bits
   * - 5
     - ACC
     - result = sat16(accumulator >>> b4)
   * - 6
     - SHL
     - result = sat16(a << b4)
   * - 7
     - SHR
     - result = a >>> b4
   * - 8
     - MIN
     - flag = (a < b); result = flag ? a : b
   * - 9
     - MAX
     - flag = (a > b); result = flag ? a : b
   * - 10
     - CEQ
     - flag = (a == b); result = a
   * - 11
     - SEL
     - result = flag ? a : b, with the flag as it stands
   * - 12 to 15
     - reserved
     - as NOP

Operations that do not name the result register leave it unchanged, so
``rf_we`` and ``dm_we`` with MUL, MAC or NOP write the value it already
holds. The register file and data memory writes always take the result
register as it stands after S4 of their own slot. Each side effect needs the
slot's valid bit.

A PE write to the data memory writes one 16-bit lane of a 64-bit row, using
the SRAM's bit mask; the lane is ``wr_addr[1:0]``, where lane ``k`` is bits
``16k+15:16k`` of the row.

Cluster
-------

The cluster holds four PEs, the slot-table SRAM with its select register,
the 8x8 switch, two link input and two link output registers, two ingress
and two egress lane registers, the load stage, the offload stage and the
clock root.

Switch and slot-table word
~~~~~~~~~~~~~~~~~~~~~~~~~~

The switch is one register stage. It loads its outputs at ``E2`` with the
selects that the slot-table word put into the select register at ``E1``.

.. list-table::
   :header-rows: 1

   * - Select value
     - Switch input
   * - 0 to 3
     - result register of PE0 to PE3
   * - 4
     - link input from the west neighbour
   * - 5
     - link input from the east neighbour
   * - 6
     - ingress lane 0
   * - 7
     - ingress lane 1

.. list-table::
   :header-rows: 1

   * - Slot-table bits
     - Field
   * - 3k+2:3k, k = 0 to 3
     - select of PE k's switch operand
   * - 14:12
     - select of the link output to the west
   * - 17:15
     - select of the link output to the east
   * - 20:18
     - select of egress lane 0
   * - 23:21
     - select of egress lane 1
   * - 24
     - egress lane 0 valid
   * - 25
     - egress lane 1 valid
   * - 26
     - link output to the west valid
   * - 27
     - link output to the east valid
   * - 31:28
     - reserved, ignored

An output's valid is its lane-control bit and the slot's valid bit. A link
input register loads only when the neighbour's valid is set, so a link word
stays on the switch input until the next valid word replaces it. Link words
from outside the row (west of cluster 0, east of cluster 7) never arrive.

With three PEs, select value 3 reads zero, an offload request for PE 3
returns a zero word, and a load for PE 3 is ignored.

Ingress lanes are driven by the spine tap and change only when a slot that
takes an ingress beat reaches the cluster, so a program can read one beat
on several slots.

Load and offload stages
~~~~~~~~~~~~~~~~~~~~~~~

The load bus writes one word a cycle into a context memory (64 bits), a
data memory row (64 bits, all lanes) or the slot table (32 bits), or asks
for one data sample to be offloaded. Loads and offloads come only while the
array is idle, so they never meet a PE access. An offload request reads
one sample and sends it west on the offload chain, which every other
cluster passes on one register a hop. The command sequencer keeps the words
of only one cluster in the chain at a time.

Clock root
~~~~~~~~~~

``pea_clock_gate`` closes the array branch for the cycle after a hold item
reaches the pins. It is open during reset, idle, load and offload, and it
passes the clock whenever ``scan_en`` or ``scan_mode`` is high. The slot, valid and hold
input registers, the reset register and the gate's enable are on the
free-running branch; the SRAM clock pins and every other register are on
the array branch.

Status
~~~~~~

``st_active`` is high while any slot, link or egress valid is in the
cluster's pipeline. The top uses it to find the end of a run's drain. It
comes from a register, so it rises two cycles after a slot reaches the
``sl_`` pins and falls at ``E6`` of the last slot, one array edge after its
write back. A link word arriving from a neighbour does not raise it.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - AXI4-Lite slave and registers
     - ``cfg_clk``
     - commands, status, load and offload windows, interrupt
   * - Command sequencer
     - ``core_clk``
     - load bus, run start, offload requests and the offload buffer
   * - Global slot counter
     - ``core_clk``
     - issue table, slots, hold items, ingress pops, egress credit
   * - Ingress distributor
     - ``core_clk``
     - ingress FIFO at the west end; beats travel east with the items
   * - Egress collector
     - ``core_clk``
     - gathers the clusters' egress lanes into 128-bit beats, egress FIFO
       at the east end
   * - Spine taps
     - ``core_clk``
     - one a cluster: item broadcast, ingress lane select, egress stage,
       load bus stage, reset stage

The spine is the strip below the clusters that carries every bus from the
west end to the east end. No spine stage spans more than 250 um of wire,
so every bus has one register stage at each tap (a cluster pitch is
136 um).

Broadcast
~~~~~~~~~

The ``INGRESS_MAP`` and ``EGRESS_MAP`` registers are sent down the load
bus as two map words when a run starts, and each tap keeps its cluster's
bytes.

Items leave the slot counter at the west end and pass one register a tap
down the spine. Each tap delays them further so that every cluster, and
every array stage of the spine, sees an item in the same cycle. Tap ``i``
adds ``7 - i`` registers.

Ingress
~~~~~~~

The ingress FIFO takes 128-bit AXI4-Stream beats, eight 16-bit lanes with
lane ``k`` in bits ``16k+15:16k``. The slot counter pops one beat for each
slot whose issue-table entry says that it takes a beat, in the cycle it
issues that slot, and the beat travels with the slot down the spine. Each
tap picks two of the eight lanes for its cluster, as set in the
``INGRESS_MAP`` registers, and presents them on the cluster's ingress pins
one cycle after the slot's item. The cluster registers them at ``E0`` and
again at ``E1``, and its switch uses them at ``E2``.

``s_axis_tlast`` travels with its beat. When the beat is popped, it sets
``IRQ_STATUS.ingress_last``.

Egress
~~~~~~

Each tap registers its cluster's egress lanes at every array edge and
delays cluster ``i``'s lanes by ``i`` array edges, so that lanes of the
same slot meet a beat that moves east one tap an array edge. At each tap
the two lanes are placed in the beat lanes that ``EGRESS_MAP`` gives for
that cluster, and only while their valid is set. Where two valid lanes of
one slot map to the same beat lane, the beat carries their bitwise OR; the
compiler avoids it. At the east end the beat enters the egress FIFO if the
slot's issue-table entry says that it produces a beat, with ``tlast`` from
the entry. Lanes that no valid egress lane fills are zero.

Issue table and credit
~~~~~~~~~~~~~~~~~~~~~~

The slot counter keeps an issue table of 256 entries, loaded through the
load window. Entry bit 0 says that the slot takes an ingress beat, bit 1
that it produces an egress beat, and bit 2 that this beat ends a packet
(``m_axis_tlast``). A program produces at most one egress beat a slot.

The counter issues a hold item instead of the next slot when that slot
takes a beat and the ingress FIFO is empty, or when it produces a beat and
31 beats are already issued and not yet seen popped at the counter. A hold item is one cycle; the counter tries again the next cycle.

Run
~~~

RUN takes a start slot, an end slot and a repeat count ``R``. The counter
issues the slots from start to end, counting up modulo 256, ``R + 1``
times, with hold items where the credit rules require them, and then idle
items. A hold item stops the clusters and the spine's egress stages as well, so
the results of slots already issued wait in the array until further slots
or idle items follow them. A slot's egress beat reaches the egress FIFO
only after 11 further items that are not hold items. Where the source of
ingress beats waits for results before it sends more, the run must end
after the last slot whose result the source waits for, or that slot must
be followed by at least 11 slots that take no ingress beat. Otherwise the
counter issues hold items for the missing beat, the results stay in the
array, and the source and the array wait for each other.

The run is complete when the last slot has left the pipelines of
every cluster (``st_active`` low everywhere), every egress beat of the run
is in the egress FIFO, and at least 33 cycles have passed since the last slot was issued; ``IRQ_STATUS.run_done`` is then set.
``RUN_SLOTS`` and ``RUN_HOLDS`` count the slots and hold items of the
current or last run.

Offload
~~~~~~~

OFFLOAD reads ``OFFLOAD_COUNT`` samples from one PE's data memory, from
``OFFLOAD_ADDR`` upward, wrapping at 512. The sequencer sends one read
request a cycle on the load bus while its offload buffer has room for every
word in flight, and the words return over the offload chain into the
buffer. The host reads them in order from ``OFFLOAD_DATA``; a read of an
empty buffer returns the valid bit clear and pops nothing, and no word is
ever made up to fill the chain's latency. The offload is complete, and
``IRQ_STATUS.offload_done`` is set, when the last word has been read.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

The plan estimated 26,000 cells for a cluster and 14,000 for the top's own
logic. The planned sizes are now the measured ones. The cluster at
``NUM_PE`` = 4 synthesizes to 14,006 cells and routes at about 19,300
cells and 2,140 taps, most of the growth being hold buffers in front of the
memories and the clock tree. The top synthesizes to about 37,100 cells,
because the data flow needs storage that the estimate left out: the egress
FIFO, the taps' equalizing delays and the issue table (see "Top
floorplan"). The sign-off size check allows 1.5 times a locked count of
52,000 cells for the cluster and 28,000 for the top, twice the plan's
estimates, since synthesis settings alone move a count by half. Both
netlists are well inside these bounds.

Egress FIFO
~~~~~~~~~~~

A beat holds credit from the slot counter's decision until the counter
sees it popped. The beat reaches the FIFO in 23 cycles: the broadcast (9
cycles to every cluster pin, one register at the counter, ``i + 1`` taps
and ``7 - i`` equalizing registers), the cluster's slot input register and
its pipeline to the egress register (4), the tap's egress register (1), the
collector (8) and the FIFO write (1). A pop then takes 8 cycles to reach
the counter at the west end, one tap register at a time. To issue a
beat-producing slot every cycle while the consumer takes a beat every
cycle, the FIFO must hold every beat issued and not yet seen popped, so its
depth is 31 beats. Simulation agrees: at 30 beats a full-rate stream of
2,000 slots took 104 hold items, and at 24 beats it took 3,102 cycles.
The plan's estimate of 24 beats left out the slot input register and the
credit's way back.

Ingress FIFO
~~~~~~~~~~~~

``s_axis_tready`` comes from a register, so a full FIFO is seen one cycle
late, and the pop decision is made in the same cycle as the pop. To take a
beat every cycle with ``tready`` held high the FIFO needs two entries
beyond the one being popped; it has 4.

Offload buffer
~~~~~~~~~~~~~~

A request reaches cluster 7 after 9 cycles, is read in 3 and returns over 8
chain hops and a top register: about 21 cycles. AXI4-Lite reads take at
least six core cycles each, so a buffer of 8 words keeps the host busy; the
offload rate is set by the host's reads.

Reset
~~~~~

Each clock domain has its own reset port, asserted asynchronously and
released through a two-flop synchronizer (``pea_reset_sync``). All other
registers reset synchronously, because the kit's scan flops have no
asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n`` alone
     - Resets the command sequencer, slot counter, FIFOs, spine and, through
       each tap's reset stage, every cluster. A run or offload in progress
       stops with no completion event; FIFO contents and offload words are
       dropped. ``s_axis_tready``, ``m_axis_tvalid``, ``awready`` and
       ``wready`` fall at once. SRAM contents and the issue table are
       kept. The AXI4-Lite side goes on: reads are answered and
       ``STATUS.core_ready`` reads 0, but ``awready`` and ``wready`` stay
       low until ``STATUS.core_ready`` reads 1, so no write is taken while
       the core is in reset. Every unit of the top leaves reset with the
       clusters, from the stretched spine reset, so no stale push, credit
       or chain word gets in after a short reset; ``s_axis_tready`` rises
       22 cycles after ``core_rst_n`` rises.
   * - ``cfg_rst_n`` alone
     - Resets the AXI4-Lite slave and every register in the map to its
       reset value. ``awready``, ``wready``, ``arready``, ``bvalid`` and
       ``rvalid`` fall at once. A run or offload in progress goes on; its
       completion sets its ``IRQ_STATUS`` bit if it comes at or after the
       fifth rising edge of ``cfg_clk`` after the port rises, when
       ``arready`` rises.
   * - both
     - As both rows above.

A cluster reset clears the valid bits, the write enables and the compare
flags. The register files, accumulators, result and operand registers are
not reset and are unknown until a slot writes them.

A cluster's ``rst_n`` comes from its tap, registered, and is held for 16
cycles after the core reset releases, longer than the pipeline is deep. The
clock gate is open during reset so that every register sees the reset.
``core_rst_n`` must be held low for at least 16 cycles. The spine reset
reaches the egress FIFO 12 edges after the port falls, and the east
synchronizer releases ``m_axis_tvalid`` two edges after the port rises, so
a shorter pulse could show a beat that the FIFO held from before the reset
or from power-up. ``STATUS.core_ready`` rises 15 cycles after the spine reset releases, once
the release has passed all eight taps and the clusters' own reset
registers, so a write taken in the first cycle that ``awready`` allows
after a core reset finds every cluster out of reset.

Each synchronizer gives two copies of its reset. Its second stage falls as
soon as the port falls, between clock edges, and it gates only handshake
outputs at their pins. The ``cfg_rst_n`` copy gates all five of the
AXI4-Lite slave (``awready``, ``wready``, ``arready``, ``bvalid`` and
``rvalid``), the west ``core_rst_n`` copy gates ``s_axis_tready``, and the
east one gates ``m_axis_tvalid``. A third synchronizer of ``core_rst_n``,
clocked by ``cfg_clk``, gates ``awready`` and ``wready`` and gives no
register copy, so that those pins are released on a ``cfg_clk`` edge and
their path stays within ``cfg_clk``. The
registers reset from a copy two plain register stages later, which changes
only on a clock edge, so registers enter reset two cycles of their clock
after the port falls. Fed from the second stage directly, a register could
catch a reset that falls just before its edge with some bits cleared and
others not: a load word on the ``cfg_clk`` side could be half cleared while
its strobe still crossed to ``core_clk``, and neither RTL simulation nor
static timing would show it.

Because the pins can close between edges, the register side does not act
at the edge that takes a transfer. At that edge it registers the handshake,
the address, data and strobes, and plain delayed copies of both port
copies, and it carries out the transfer at the next ``cfg_clk`` edge from
those registers alone, so it does exactly what the pins showed. A write
taken just before ``core_rst_n`` falls is answered, but the load or command
it carries may be lost with the rest of the traffic in flight. A transfer
taken just before ``cfg_rst_n`` falls may still be carried out, and its
response stays hidden until the registers have cleared it. This is why
``cfg_rst_n`` must be low across at least one rising edge of ``cfg_clk``.
The port copy rises at the second edge after the port rises, and the
registers are cleared at the third edge after it falls, so a pulse that
spans no edge would open the pins one edge before a stale ``bvalid`` or
``rvalid`` is cleared.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 1.111 ns
     - top port, west edge
   * - ``cfg_clk``
     - 2.222 ns
     - top port, west edge; divided by two from ``core_clk`` by the chip's
       clock controller, rising edges aligned at the pins
   * - both in scan shift
     - 10 ns
     - tester

The two clocks are one timing domain. Paths between them are timed as
synchronous paths: a ``cfg_clk`` register feeds ``core_clk`` registers one
``core_clk`` period later, and a ``core_clk`` register feeds ``cfg_clk``
registers at the next ``cfg_clk`` edge, which the timer takes as one
``core_clk`` period. A command from the AXI4-Lite side is a strobe that is
high for one ``cfg_clk`` cycle, two ``core_clk`` cycles, and the core side
acts on its rising edge. An event from the core side is stretched to two
``core_clk`` cycles, so exactly one ``cfg_clk`` edge samples it. The
``cfg_clk`` tree is delayed at its root so that its registers arrive within
100 ps of the ``core_clk`` registers they exchange data with.

The ``func`` mode holds ``scan_mode`` and ``scan_en`` at 0. The ``shift``
mode holds both at 1 and clocks both ports at 10 ns.

B0 stepping
-----------

The B0 stepping changes one thing: the data memory write of a context word
with ``pred`` set. A0 ignores the bit. In B0 the write proceeds only if
the PE's compare flag is set when the writing slot is decoded (S1).

.. list-table::
   :header-rows: 1

   * - ``dm_we``
     - ``pred``
     - Flag at decode
     - A0
     - B0
   * - 0
     - any
     - any
     - no write
     - no write
   * - 1
     - 0
     - any
     - write
     - write
   * - 1
     - 1
     - set
     - write
     - write
   * - 1
     - 1
     - clear
     - write
     - no write

A compare in slot ``s`` loads the flag at ``E4(s)``, and slot ``s + d`` is
decoded between ``E(d)(s)`` and ``E(d+1)(s)``, so a predicated write sees
the compares at least four slots before it, as the compiler's table above
gives. Compares one to three slots before the write have not reached the
flag yet, and the write follows the flag as it stood before them. Hold
items do not count, because the flag and the decode both stop with the
array clock. For example, if a CEQ in slot 10 clears a flag that was set
and slots 11 to 20 each make a predicated write, slots 11 to 13 write and
slots 14 to 20 do not. The reference model takes the flag as it stood four
items before the write.

The decision is taken at the decoder, where ``pred`` leaves the context
memory, and registered in one new flop a PE (``write_allowed_s2``, loaded
with ``~pred | flag``) beside ``dm_we_s2``, the first register of the
write-enable path. The two are ANDed into ``dm_we_s3``, so the write enable
is closed from S3 on, and ``dm_we_s2`` itself is unchanged. This keeps the
context memory's late read data off a new gate in front of ``dm_we_s2``
and costs one flop and two or three gates a PE. The A0 layout leaves room
for 150 cells beside ``dm_we_s2`` in each PE bay, and the registers on the
path keep stable names (``pe[k].u_pe.dm_we_s2`` and ``dm_we_s3`` in the
RTL, k from 0 to ``NUM_PE`` - 1).

The B0 testbench runs are those of A0 with two exchanged, so that there
are still twelve, the sign-off command's limit. ``load_run_offload`` and
``predicate`` have predicated writes in their random programs and expect
A0's outcome, so they fail on the B0 RTL, as they must. In their place B0
runs ``load_run_offload_b0``, the same program with B0's expectation, and
``predicate_b0``, which holds the program of ``predicate`` with B0's
expectation after trials of predicated and unpredicated writes one to
eleven slots after a compare that sets or clears the flag. No program of
the A0 runs is left out of B0. On the A0 RTL ``predicate_b0`` must fail,
first at a predicated write four slots after a compare that cleared the
flag (``make b0-expectation``).

Cluster floorplan
-----------------

The cluster's nine SRAMs block M1 to M4, and the cluster routes only up to
M5, so only vertical M5 wires cross a memory. Every SRAM pin sits on one
vertical edge of the macro on M4. The memories therefore stand in columns
from the north edge with their pins facing the logic, and the south part of
the cluster stays open for the switch and the spine interface.

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Contents
     - Orientation
     - Width (um)
   * - West data
     - data memories of PE0 over PE1
     - MY, pins east
     - 8.36
   * - West PE bay
     - PE0 (north), PE1 (south)
     -
     - 13.71
   * - West context
     - context memories of PE0 over PE1
     - R0, pins west
     - 16.72
   * - Centre
     - slot table at the north, sequencer and switch below it
     -
     - 16.0
   * - East context
     - context memories of PE2 over PE3
     - MY, pins east
     - 16.72
   * - East PE bay
     - PE2 (north), PE3 (south)
     -
     - 13.71
   * - East data
     - data memories of PE2 over PE3
     - R0, pins west
     - 8.36

Each PE sits in a bay between its two SRAMs, whose pins face it from both
sides. A band along the south edge, 14.28 um deep, holds the spine
interface registers, with the link registers at its west and east ends.
Pins are placed by interface: clock, reset, slot broadcast, load bus,
ingress, egress, status and the scan controls on the south edge; the west
link, the offload output and ``scan_in`` on the west edge below the data
column; the east link, the offload input and ``scan_out`` on the east
edge. A 5.4 um square room in each PE bay, in front of the context
memory's pins, is kept free of cells for the B0 change, and placement
pulls each ``dm_we_s2`` register beside it.

The plan's first cut was 128 by 97 um for 26,000 cells. The cluster places
15,332 cells and 2,140 taps, so that outline placed at only 28.9%. The
first resized outline, 95.742 by 102.6 um, took 25% growth from placement
to the routed block before any block was routed. It routed at 48.9%,
because the block grew by 15% (2,357 to 2,707 um2 of cells and taps). The
outline is now 93.582 by 100.44 um (9,399 um2): the core less the memories
is 5,116 um2, which the routed block's 2,700 um2 fill to 53%. The PE bays
take 13.71 um each, the least that leaves the B0 room between the pin
strips of the two memories, and the centre column keeps its 16 um, since
at 14.6 um the global route overflowed where wires cross into it from both
stack gaps. The stack gaps stay 2.16 um, and the south band is what is
left, 14.28 um. The run records give each step.

Top floorplan
-------------

The top is one row of eight clusters, all in R0, above the spine. With the
cluster at 93.582 um the pitch is 101.52 um, rounded to the 0.432 um grid on
which the sites and the M3 and M5 tracks of both levels meet, so the
channels are 7.938 um wide. An aspect ratio of 6:1 sets the die at
814.428 by 135.0 um (6.03:1), and the spine below the clusters is 34.56 um
tall. The AXI4-Lite slave, command sequencer, slot counter and ingress FIFO
sit at the west end of the spine beside their pins, and the egress FIFO at
the east end. Each tap is held in a band under its own cluster, and each
reset synchronizer beside the pins that it gates. The plan's 1,090 um
width followed from its 128 um cluster.

The top's own logic is much larger than the plan's estimate of 14,000
cells: synthesis gives about 37,000 cells with 12,000 flops, and the placed
top about 45,000. Most of it is storage that the data flow needs, so
nothing was cut: the egress FIFO (31 beats of 129 bits), the equalizing
delays of the taps (about 700 flops each) and the issue table (768 flops).

Utilization
-----------

Utilization is the area of the placed standard cells (logic, buffers,
clock tree cells and taps, but no fill or decap) over the core area less
the macros. The target is 53% in the routed cluster, within 3 points, and
the outline is sized for it with the growth from placement to the routed
block that a routed run measured (1.15). The routed cluster at 93.582 by
100.44 um measured 52.7% (floorplan check on the final DEF, run record
"Cluster outline at 53%"), and 52.9% once its detoured clock net
was fed again (clean run at 3f98ad3). The sign-off command's
``utilisation_pct`` counts the macros too and reads about 22 points higher
on the same layout.

Power grid
----------

The array runs from VDD at 0.7 V typical with VSS. The static drop is split
between the levels: at most 1.0% inside a cluster, from its M5 power pins to
its cells, and at most 2.0% in the top, from the bumps to the cluster pins
and the top's own cells, so the sum stays within 3%.

The cluster has M1 rails, M3 straps along the rows and M5 straps that run
over the memories too and are the cluster's supply pins. The top has the
same M1, M3 and M5 where its rows are, and a mesh from M6 to M9 over the
whole die. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Level and layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - Cluster M3
     - vertical
     - 0.09
     - 5.4
   * - Cluster M5 (pins)
     - vertical
     - 0.12
     - 5.4
   * - Top M6
     - horizontal
     - 0.288
     - 4.32
   * - Top M7, and the clusters' M7 over each cluster
     - vertical
     - 0.544
     - 5.4
   * - Top M8
     - horizontal
     - 1.6
     - 5.2
   * - Top M9
     - vertical
     - 1.6
     - 5.2

The memories' supply pins are M4 bars, joined to the M5 straps above them
by M4-M5 vias wherever the two cross. The PE2 and PE3 context memories are
mirrored, so their pin edge lies under an M5 strap, and a via on a supply
bar there would stand 35 nm from the signal pin beside it, where M4 needs
40 nm (M4.S.2). The grid leaves out every supply via within that spacing
of a memory's signal pin: 50 vias, along those two pin edges; the same
bars keep their vias on the other straps over each memory.

The cluster's M3 straps stay at 5.4 um. At 2.7 um, with one of each net
inside every PE bay next to the memory halo, the drop inside the cluster
fell to 0.73% (VDD) and 0.40% (VSS), but the straps left too few legal
sites for the scan flops and detailed placement failed. The drop is kept
down where it peaks instead. The M1 rail is 18 nm wide, about 70 ohm a
micron, and the worst spots were large clock buffers at the end of a row
segment beside a memory's halo, fed from one side only. The clock tree
stage therefore places each memory's clock buffer on the first ground
strap in front of its pin, and moves each tree buffer onto the nearest
ground strap within half a pitch that lies inside its row.

Over each cluster the top adds M7 straps of its own, placed on the
cluster's pin pairs, so that the current of every pin climbs from M5 to M8
without running along M6. The sign-off solver draws each cluster's current
into every M5 pin at the pin's middle (y = 84.78 um). The VDD strap of the
M6 pair there covers that line, and a second VSS strap runs at y = 85.3 um,
just above it, so that neither net's current runs along M5 to reach M6
(run record "VSS drop of the top at the cluster pins").

The top is fed at bumps on M9. The bump sites lie on a grid of 33.84 um
along the array (a third of the cluster pitch) by 40 um across it, from
(18.414, 8.02) um, four rows of 24, with VDD and VSS alternating like a
checkerboard. Each pad is 16 um square, and the sign-off takes its feed
points on the M9 straps of the pad's net under it, every 4 um. The cluster
power for the analysis is that of its own sign-off run, 55.6 mW with the
SRAM estimates of 2.4 mW per 256x64, 1.8 mW per 128x64 and 1.2 mW per
256x32.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit (%)
     - VDD (%)
     - VSS (%)
   * - Cluster, clock buffers beside the halo (second whole run)
     - 1.0
     - 0.84
     - 1.13
   * - Cluster, clock buffers on the ground straps (built)
     - 1.0
     - 0.475
     - 0.923
   * - Top, at the bumps (first full pass)
     - 2.0
     - 1.684
     - 1.889
   * - Cluster at 93.582 x 100.44 um, tree net round a memory (clean run at 0e7233d)
     - 1.0
     - 1.129
     - 0.756
   * - Cluster at 93.582 x 100.44 um, that net fed again (built)
     - 1.0
     - 0.75
     - 0.53
   * - Top around it, second VSS M6 strap (built)
     - 2.0
     - 1.73
     - 1.84

The built figures are those of the clean run at 3f98ad3 (run record
"Whole sign-off from a clean clone"), and their sum is 2.48% on VDD and
2.37% on VSS.

The 1 GHz grade
~~~~~~~~~~~~~~~

The grade keeps both outlines, the bumps and the layers of each grid, and
changes where some straps stand. Its clusters draw 61.7 mW each (55.6 mW at
900 MHz).

In the cluster the M5 pairs start at 4.464 um, so that no pair crosses a
memory's pin edge and every supply via of the memories' bars stays, and one
more VDD strap stands at 72.624 um at the pin edge of the east bay (run
record "The 1 GHz grade: the cluster's strap grid"). Each memory's clock
buffer stands in front of its own memory's clock pin.

At the top, the cluster grid's M7 straps over each pin pair stand
0.072 um apart, so that each M5 pin lies wholly under its own net's strap
and its current climbs without running along M6. The second VSS strap of
M6 is 0.544 um wide (at y = 85.428 um), which lengthens the V5 bars from
the VSS pins, and the M8 pairs move 0.32 um down, so that the gap between
the VDD and VSS straps of M8 falls between the VDD strap of M6 and that
second VSS strap (run record "The grade top's static drop at the cluster
pins").
