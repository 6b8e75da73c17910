Microburst-PEA interface
========================

This is what the array shows at its ports and registers, given fully enough
to verify from. How the array works is in the specification.

Top ports
---------

All signals are active high unless named ``_n``. Every input is sampled and
every output launched on the rising edge of the clock named for it.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - west
     - array clock, 1.111 ns
   * - ``cfg_clk``
     - 1
     - in
     -
     - west
     - register clock, ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - reset of the ``core_clk`` domain, asserted asynchronously, held
       low for at least 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - 1
     - in
     - async
     - west
     - reset of the ``cfg_clk`` domain, asserted asynchronously, held
       low for at least one ``cfg_clk`` cycle
   * - ``s_axil_awaddr``
     - 16
     - in
     - ``cfg_clk``
     - west
     - write address (byte address, bits 1:0 ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1, 1
     - in, out
     - ``cfg_clk``
     - west
     - write address handshake
   * - ``s_axil_wdata``
     - 32
     - in
     - ``cfg_clk``
     - west
     - write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``cfg_clk``
     - west
     - byte strobes for read-write registers
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1, 1
     - in, out
     - ``cfg_clk``
     - west
     - write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - ``cfg_clk``
     - west
     - write response: 0 OKAY, 2 SLVERR
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1, 1
     - out, in
     - ``cfg_clk``
     - west
     - write response handshake
   * - ``s_axil_araddr``
     - 16
     - in
     - ``cfg_clk``
     - west
     - read address (byte address, bits 1:0 ignored)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1, 1
     - in, out
     - ``cfg_clk``
     - west
     - read address handshake
   * - ``s_axil_rdata``
     - 32
     - out
     - ``cfg_clk``
     - west
     - read data
   * - ``s_axil_rresp``
     - 2
     - out
     - ``cfg_clk``
     - west
     - read response: 0 OKAY, 2 SLVERR
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1, 1
     - out, in
     - ``cfg_clk``
     - west
     - read data handshake
   * - ``cfg_irq``
     - 1
     - out
     - ``cfg_clk``
     - west
     - interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``s_axis_tdata``
     - 128
     - in
     - ``core_clk``
     - west
     - ingress beat, eight 16-bit lanes, lane k in bits 16k+15:16k
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1, 1
     - in, out
     - ``core_clk``
     - west
     - ingress handshake
   * - ``s_axis_tlast``
     - 1
     - in
     - ``core_clk``
     - west
     - end of an ingress packet
   * - ``m_axis_tdata``
     - 128
     - out
     - ``core_clk``
     - east
     - egress beat, same lane order
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - 1, 1
     - out, in
     - ``core_clk``
     - east
     - egress handshake
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - east
     - end of an egress packet, from the issue table
   * - ``scan_mode``
     - 1
     - in
     - static
     - west
     - scan test mode; 0 in functional operation
   * - ``scan_en``
     - 1
     - in
     - static
     - west
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - 32
     - in
     - shift
     - west
     - chain inputs: 0 to 19 through the clusters, 20 to 31 the top's own
   * - ``scan_out``
     - 32
     - out
     - shift
     - east
     - chain outputs, same numbering

Both stream interfaces follow AXI4-Stream: a beat moves in a cycle in which
``tvalid`` and ``tready`` are both high, and a source keeps ``tvalid`` and
its data until the beat moves. The AXI4-Lite slave follows AXI4-Lite with
16-bit addresses and 32-bit data, without ``prot`` signals. It carries out a
transfer at the ``cfg_clk`` edge after the one that takes it, and
``bvalid`` or ``rvalid`` rises at that edge.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     - south
     - clock
   * - ``rst_n``
     - 1
     - in
     - south
     - synchronous reset from the tap, low for at least 16 cycles. Items,
       loads and offload requests are taken from the second cycle in which
       ``rst_n`` is high
   * - ``sl_slot``
     - 8
     - in
     - south
     - slot index of the item
   * - ``sl_valid``
     - 1
     - in
     - south
     - the item is a slot
   * - ``sl_hold``
     - 1
     - in
     - south
     - the item is a hold item (never with ``sl_valid``)
   * - ``ld_valid``
     - 1
     - in
     - south
     - a load write or offload request
   * - ``ld_space``
     - 2
     - in
     - south
     - 0 context, 1 data memory row, 2 slot table, 3 offload request
   * - ``ld_pe``
     - 2
     - in
     - south
     - PE whose memory is addressed (ignored for the slot table)
   * - ``ld_addr``
     - 9
     - in
     - south
     - word address: bits 7:0 for context and slot table, 6:0 for a data
       row, 8:0 for an offload sample
   * - ``ld_data``
     - 64
     - in
     - south
     - write data; the slot table takes bits 31:0
   * - ``ig_lane0``, ``ig_lane1``
     - 16, 16
     - in
     - south
     - ingress lanes 0 and 1
   * - ``eg_lane0``, ``eg_lane1``
     - 16, 16
     - out
     - south
     - egress lanes 0 and 1
   * - ``eg_valid``
     - 2
     - out
     - south
     - egress lane valids, bit k for lane k
   * - ``lw_in_data``, ``lw_in_valid``
     - 16, 1
     - in
     - west
     - link word from the west neighbour
   * - ``lw_out_data``, ``lw_out_valid``
     - 16, 1
     - out
     - west
     - link word to the west neighbour
   * - ``le_in_data``, ``le_in_valid``
     - 16, 1
     - in
     - east
     - link word from the east neighbour
   * - ``le_out_data``, ``le_out_valid``
     - 16, 1
     - out
     - east
     - link word to the east neighbour
   * - ``ol_in_data``, ``ol_in_valid``
     - 16, 1
     - in
     - east
     - offload chain from the east neighbour
   * - ``ol_out_data``, ``ol_out_valid``
     - 16, 1
     - out
     - west
     - offload chain to the west neighbour
   * - ``st_active``
     - 1
     - out
     - south
     - a slot, link or egress valid is in the cluster's pipeline
   * - ``scan_mode``, ``scan_en``
     - 1, 1
     - in
     - south
     - scan controls
   * - ``scan_in``
     - 20
     - in
     - west
     - chain inputs
   * - ``scan_out``
     - 20
     - out
     - east
     - chain outputs

Every cluster port is registered inside the cluster. Timing at the pins,
with the item of slot ``s`` on the ``sl_`` pins in cycle ``c``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
   * - ``ig_lane0``, ``ig_lane1`` for slot ``s``
     - ``c + 1``
   * - ``eg_lane*``, ``eg_valid`` of slot ``s``
     - from the array edge ``E2(s)`` to the next array edge
   * - ``lw_out_*``, ``le_out_*`` of slot ``s``
     - from ``E2(s)`` to the next array edge
   * - ``ol_out_*`` for an offload request on the ``ld_`` pins in cycle
       ``r``
     - ``r + 3``
   * - ``ol_out_*`` for a word on the ``ol_in_`` pins in cycle ``r``
     - ``r + 1``

The data on ``eg_lane*``, ``lw_out_data``, ``le_out_data`` and
``ol_out_data`` is undefined while its valid is low. A slot or an offload
request may come in the cycle after a load and sees the loaded word.

In the top, cluster ``i``'s ``le_out_*`` drives cluster ``i+1``'s
``lw_in_*``, cluster ``i+1``'s ``lw_out_*`` drives cluster ``i``'s
``le_in_*`` and ``ol_out_*`` drives cluster ``i``'s ``ol_in_*``. Cluster
0's ``lw_in_*`` and cluster 7's ``le_in_*`` and ``ol_in_*`` are tied to
zero, and cluster 0's ``ol_out_*`` feeds the command sequencer. Scan chain
``k`` runs through ``scan_in[k]`` and ``scan_out[k]`` of clusters 0 to 7 in
turn.

Register map
------------

Registers are 32 bits wide at word addresses. Bits not listed read as zero
and are ignored on a write. Read-write registers honour ``s_axil_wstrb``.
A write to COMMAND or LOAD_DATA_HI acts whatever the strobes and takes all
of ``s_axil_wdata``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x50454131
     - identification
   * - 0x04
     - STATUS
     - RO
     - 0
     - 0 ``busy`` (run, offload or load in progress), 1 ``running``,
       2 ``offloading``, 3 ``core_ready`` (the core reset and the
       clusters' reset stretch are over, 33 to 37 ``core_clk`` cycles after
       ``core_rst_n`` rises as the clocks' phases fall; writes wait for it)
   * - 0x08
     - COMMAND
     - WO
     - 
     - 1:0 ``op``: 1 RUN, 2 OFFLOAD; 0 and 3 get SLVERR and do not set
       ``IRQ_STATUS.error``
   * - 0x0C
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 ``run_done``, 1 ``offload_done``, 2 ``error``, 3
       ``ingress_last``
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0
     - 3:0, one a bit of IRQ_STATUS
   * - 0x14
     - RUN_RANGE
     - RW
     - 0
     - 7:0 start slot, 15:8 end slot
   * - 0x18
     - RUN_REPEAT
     - RW
     - 0
     - 15:0 repeat count ``R``; the range runs ``R + 1`` times
   * - 0x1C
     - LOAD_ADDR
     - RW
     - 0
     - 7:0 word, 9:8 PE, 11:10 space (0 context, 1 data row, 2 slot
       table, 3 issue table), 14:12 cluster, 15 all clusters
   * - 0x20
     - LOAD_DATA_LO
     - RW
     - 0
     - bits 31:0 of the word
   * - 0x24
     - LOAD_DATA_HI
     - WO
     - 
     - bits 63:32 of the word; the write sends the word and adds one to
       LOAD_ADDR's word field (modulo 256)
   * - 0x28
     - OFFLOAD_ADDR
     - RW
     - 0
     - 8:0 first sample, 13:12 PE, 18:16 cluster
   * - 0x2C
     - OFFLOAD_COUNT
     - RW
     - 0
     - 9:0 number of samples, 0 to 512; 0 sets ``offload_done`` at once,
       and larger counts read on with the address wrapping
   * - 0x30
     - OFFLOAD_DATA
     - RO
     - 0
     - 15:0 sample, 31 valid; a read with the valid bit set pops the word
   * - 0x34
     - INGRESS_MAP0
     - RW
     - 0
     - byte ``i`` for cluster ``i`` (0 to 3): 2:0 beat lane of ingress lane
       0, 5:3 beat lane of ingress lane 1
   * - 0x38
     - INGRESS_MAP1
     - RW
     - 0
     - the same for clusters 4 to 7
   * - 0x3C
     - EGRESS_MAP0
     - RW
     - 0
     - byte ``i`` for cluster ``i`` (0 to 3): 2:0 beat lane of egress lane
       0, 5:3 beat lane of egress lane 1
   * - 0x40
     - EGRESS_MAP1
     - RW
     - 0
     - the same for clusters 4 to 7
   * - 0x44
     - RUN_SLOTS
     - RO
     - 0
     - slots issued in the current or last run
   * - 0x48
     - RUN_HOLDS
     - RO
     - 0
     - hold items issued in the current or last run

A read or write of any other offset gets SLVERR; a read then returns zero.
A write to a read-only register is ignored, and a read of COMMAND or
LOAD_DATA_HI returns zero, both with OKAY. ``IRQ_STATUS.error`` is set only
by a RUN, OFFLOAD or LOAD_DATA_HI write refused because the array is busy,
not by an unmapped offset or an unknown ``op``. IRQ_STATUS clears the bits
written as 1 in the bytes whose strobe is set. An event sets its IRQ_STATUS
bit even in the cycle of a write that clears it. STATUS, RUN_SLOTS,
RUN_HOLDS and OFFLOAD_DATA show the core side, so a ``cfg_rst_n`` alone
leaves them as they are.

Load window
~~~~~~~~~~~

A word is loaded by writing LOAD_DATA_LO and then LOAD_DATA_HI. The space
takes: context, 64 bits at word 7:0 of the PE's context memory; data row,
64 bits at row 6:0 (word bit 7 is ignored) of the PE's data memory; slot
table, LOAD_DATA_LO at word 7:0; issue table, LOAD_DATA_LO bits 2:0 at
entry 7:0 (cluster and PE ignored). With bit 15 set the word goes to every
cluster. The load reaches the memory within 20 ``core_clk`` cycles of the
write response, before any later command can act; ``STATUS.busy`` covers
only the cycle after the write. A load still on its way when ``core_rst_n``
is asserted may or may not reach its memory.

Commands
~~~~~~~~

RUN and OFFLOAD start when their write is accepted and the array is idle.

Steppings
---------

A0 and B0 have the same ports, registers and ID value. They differ only in
the data memory write of a context word whose ``pred`` bit (bit 63) is set.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Data memory write of a slot with ``dm_we`` set
   * - A0
     - always made, ``pred`` is ignored
   * - B0
     - made if ``pred`` is clear, or if the PE's compare flag is set as the
       PE's compares at least four slots before the write left it; hold
       items do not count as slots

In B0 a compare one to three slots before a predicated write therefore
has no effect on that write. With a CEQ that clears the flag in slot 10
and predicated writes in slots 11 to 20, slots 11 to 13 write and 14 to 20
do not.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write and read of one register accepted in the same ``cfg_clk``
       cycle
     - the read returns the value before the write
   * - Write address and write data
     - accepted together: ``awready`` and ``wready`` rise together for one
       cycle, the cycle after both are valid with no earlier write being
       carried out or answered
   * - Write and read requests waiting in the same cycle
     - both are accepted; the channels are independent
   * - Any write while the core reset is asserted or ``STATUS.core_ready``
       is 0
     - ``awready`` and ``wready`` fall as soon as ``core_rst_n`` falls and
       stay low until ``core_ready`` is 1. The write waits, and is then
       taken and carried out as usual
   * - Read while the core reset is asserted or ``STATUS.core_ready`` is 0
     - answered. A read taken at or after the third rising edge of
       ``core_clk`` after ``core_rst_n`` falls finds ``core_ready`` 0 in
       STATUS and OFFLOAD_DATA with the valid bit clear, and pops nothing.
       An earlier read of OFFLOAD_DATA may still return and pop a word of
       the offload being dropped
   * - LOAD_DATA_HI write while STATUS.busy
     - SLVERR, the word is not loaded, LOAD_ADDR is not advanced, and
       ``IRQ_STATUS.error`` is set
   * - RUN or OFFLOAD written to COMMAND while STATUS.busy (a command while
       another runs, offload during a run)
     - SLVERR, no effect on the command in progress, ``IRQ_STATUS.error``
       is set
   * - Register writes other than LOAD_DATA_HI and COMMAND during a run or
       offload
     - take effect. RUN_RANGE, RUN_REPEAT and the maps are read only at
       RUN, so the run in progress is unchanged, and OFFLOAD_ADDR and
       OFFLOAD_COUNT are read only at OFFLOAD, so an offload in progress
       is unchanged
   * - OFFLOAD_DATA read of an empty buffer
     - returns 0 with the valid bit clear, pops nothing
   * - Ingress beats while no run needs them
     - the FIFO fills to 4 beats and ``s_axis_tready`` falls
   * - ``m_axis_tready`` low
     - egress beats stay in the FIFO; the slot counter issues hold items
       when the FIFO lacks room for every beat in flight, so no beat is
       lost, and the rest of the run waits in the array
   * - Data memory read and write of one row at the same edge
     - the read returns the row as it was before the write
   * - ``core_rst_n`` asserted in mid-transfer
     - ``s_axis_tready``, ``m_axis_tvalid``, ``awready`` and ``wready``
       fall at once, so no beat or write is taken or given at the pins in
       that cycle. The run or offload is dropped and the FIFOs empty. A
       write taken before the fall is answered as usual, but the load or
       command that it carries may be lost with the traffic in flight
   * - ``cfg_rst_n`` asserted in mid-transfer
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` fall
       at once, so no transfer is accepted and no response is given at the
       pins. The registers take their reset values at the third rising edge
       of ``cfg_clk`` after the fall. A transfer taken before the fall may
       still be carried out, but no response to it appears after the fall
   * - A transfer offered in the first cycle after a reset port rises
     - held by the source until the ready output rises; it is then
       accepted once. After ``cfg_rst_n``, ``arready`` rises at the fifth
       rising edge of ``cfg_clk`` (two synchronizer stages, two stages of
       the registers' copy and the ready register), and ``awready`` and
       ``wready`` then rise for a waiting write once ``core_ready`` is 1.
       After ``core_rst_n``, ``s_axis_tready`` rises 22 ``core_clk``
       cycles after the port, and writes wait for ``core_ready``
