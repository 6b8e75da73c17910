Cluster clock tree
==================

The cluster's clock has two branches: the free-running one, with the 11
input and reset registers, one lockup latch and the clock gate, and the
array branch behind ``u_clock_gate.u_cell`` with the other 2,600 flops, one
lockup latch and the 13 memory clock pins. The tree was built at both
corners with clock wires estimated as M5, and the memory clock pins were
taken off before the tree and hung on it after. Four runs decided how.

Memory clock pins
-----------------

Hung straight on the nearest leaf, a memory clock pin (25 fF, as much as a
leaf of 24 flops) slowed that leaf, and the memories were clocked up to
65 ps after the flops at the slow corner::

      213.0         network latency scan_lockup_2_1/CLK
              335.6 network latency pe[1].u_pe.u_data_memory.u_ram/rclk

Each pin then got a buffer of its own beside the memory, fed from the net
that feeds the nearest leaf. The memories came no earlier (up to 347 ps),
because the leaves hung on long wires: the leaf buffer next to PE2's
context memory took its clock from a buffer 63 um away, with a 161 ps slew
at its input. The tree builder reported 4.3 ps of skew at 255 to 259 ps,
while the timer read the registers from 268 to 329 ps on the same
placement.

Bounding the distance between the tree's buffers cured that. Left on the
tree builder's nets instead, the memories joined a tree whose registers all
came 66 ps later (321 to 329 ps), and the memories were still 20 ps after
them.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers, late arrival at SS (ps)
     - Memory clock pins (ps)
     - Hold buffers
   * - Memories on the nearest leaf
     - not read apart
     - up to 336
     - 3,338
   * - Own buffer, no bound on distance
     - 268 to 329
     - 291 to 347
     - 3,366
   * - Memories left on the tree builder's nets
     - 321 to 329 (the builder's figure)
     - up to 346
     - not repaired
   * - Own buffer, 25 um between buffers
     - 382 to 395
     - 395 to 402
     - not repaired
   * - Own buffer, 40 um between buffers (kept)
     - 297 to 314
     - 309 to 320
     - 2,577
   * - Own buffer, 60 um between buffers
     - 267 to 296
     - 286 to 324
     - not repaired

At 40 um the registers lie within 17 ps of one another at their late
arrival and the memories some 10 ps after them, for 30 ps more insertion
than the unbounded tree. 25 um evened the tree further but cost another
85 ps of insertion, which the top pays in its own tree.

The kept tree
-------------

288 buffers of the tree and 13 memory buffers, 8 levels, at most 24 sinks a
leaf, aimed at a 37.5 ps slew at the registers. Insertion delay at the register clock pins, midway between early and
late, on placement estimates and after routing and extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - After the tree (ps)
     - Skew (ps)
     - Routed (ps)
     - Skew (ps)
   * - SS
     - 275 to 290, mean 281
     - 15
     - 270 to 287, mean 276
     - 17
   * - FF
     - 140 to 159, mean 149
     - 18
     - 137 to 162, mean 147
     - 25

The memories are at 288 to 297 ps (SS) and 150 to 155 ps (FF) after the
tree, and at 284 to 293 ps and 149 to 153 ps routed, some 10 ps after the
registers' mean at SS and 4 ps at FF. With the derates the registers'
clock arrives from 248 to 311 ps at SS and from 127 to 175 ps at FF.

Hold repair at the fast corner with a 10 ps margin put in 2,577 buffers
after the tree and 510 more on the global routes. The routed block holds
3,107 in all, fewer than the five for each of the 914 memory inputs that
the pin strips were sized for. In the run without a bound on
distance, 823 of the endpoints that missed the margin before the repair
were memory inputs, 176 flop inputs (mostly behind the neighbour ports,
whose data may change 50 ps before the clock) and 109 scan inputs, among
them the first flop of each chain.

Not checked
-----------

The skew report of the timer also counts the clock gate's enable check,
whose launching registers (``hold``, ``slot_valid``) are clocked at the end
of the free-running branch and the gate at its root, and reads 300 ps of
skew there. That is the gate's own timing, which meets, not skew between
registers. The clock slew limit of sign-off (60 ps at the typical corner)
was not checked here.
