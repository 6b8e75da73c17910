Microburst-PEA integration notes
================================

The array is delivered as one hard macro, ``pea_top``, which holds eight
copies of the hardened ``pea_cluster``. It sits in the channel between the
L2 processor subsystem to the north and the DDR controller to the south, so
it has no signal pins on its long edges. Its interfaces are on the west edge
(clocks, resets, AXI4-Lite, ingress stream, scan inputs) and the east edge
(egress stream, scan outputs).

Clocks
------

``core_clk`` (1.111 ns) and ``cfg_clk`` (2.222 ns) come from the chip's clock
controller, which divides ``core_clk`` by two to make ``cfg_clk``. The two
clocks must reach the ``pea_top`` pins with their rising edges aligned, to
within the skew budget below, because every path between the AXI4-Lite
registers and the array is timed as a synchronous path. The array's own
tree then keeps its ``cfg_clk`` registers within 100 ps of the ``core_clk``
registers they exchange data with.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement at the ``pea_top`` pins
   * - ``core_clk`` period
     - 1.111 ns or longer (900 MHz grade), 1.000 ns or longer (1 GHz
       grade)
   * - ``cfg_clk``
     - ``core_clk`` divided by two, rising edges aligned
   * - Skew between the two pins
     - at most 20 ps, either sign
   * - Scan shift
     - both pins driven by the tester at 10 ns, ``scan_mode`` and
       ``scan_en`` high

The 1 GHz grade is a drop-in for the 900 MHz one: the same outline, pins,
bumps and power pins, with ``core_clk`` at 1.000 ns and ``cfg_clk`` at
2.000 ns. The rest of these notes holds for both grades.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through the array's own synchronizers, so they may come straight from the
chip's reset controller. They are independent: either can be asserted while
the other domain keeps working, as the specification's reset table says.

The recommended sequence at power-up is:

1. Hold both resets low while the clocks start, ``core_rst_n`` for at
   least 16 ``core_clk`` cycles.
2. Release ``cfg_rst_n``, then ``core_rst_n``, each at least two clock
   cycles of its domain after the clocks are stable.
3. Poll ``STATUS.core_ready`` before the first load or command. A write
   offered earlier is not lost: ``awready`` and ``wready`` stay low until
   the core is ready, so the bus waits.

While ``core_rst_n`` is low the stream interfaces accept and offer nothing:
``s_axis_tready`` and ``m_axis_tvalid`` are held low.

Pins
----

The pin order on each edge is set by the top-level floorplan script and
is listed in ``pin_order.txt`` with the hand-off views. The groups from
south to north are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups, south to north
   * - West, spine
     - ``scan_mode``, ``scan_en`` and ``scan_in[31:20]``, AXI4-Lite and
       ``cfg_irq``, resets and clocks, ingress stream
   * - West, beside cluster 0
     - ``scan_in[19:0]``, each facing the cluster pin that it feeds
   * - East, spine
     - ``scan_out[31:20]``, egress stream
   * - East, beside cluster 7
     - ``scan_out[19:0]``, each facing the cluster pin that drives it

Every input is driven in the constraints by ``BUFx4_ASAP7_75t_R`` and every
output is loaded with 10 fF. The ingress and egress streams have 0.5 ns of
outside delay on ``core_clk`` and AXI4-Lite and ``cfg_irq`` have 1.1 ns on
``cfg_clk``, counted from the mean clock arrival at the array's registers.

Power
-----

The array runs from one supply, VDD at 0.7 V typical, with VSS. The top's
grid is a mesh on M8 and M9 that drops through M7 and M6 onto the
clusters' M5 power pins. It must be fed at the chip's bump sites over the
array, and its static drop is budgeted at 2.0% from those feed points to
the cluster pins; each cluster adds at most 1.0% inside. The feed points
and bump pitch are stated with the top-level power grid.

Scan
----

Scan chains 0 to 19 thread chain ``k`` of clusters 0 to 7 in turn and are
about 1,000 flops long at most. The top's own ``core_clk`` registers are on
chains 20 to 30 and its ``cfg_clk`` registers on chain 31. Chains that
cross from one clock tree to another hold a lockup latch. A chain's length
and order are listed in ``scan_chains.txt`` with the hand-off views.

Hand-off views
--------------

``make handoff`` gathers the views of each revision (A0 and B0) and level
in ``build/handoff/<revision>/<level>/``, and ``make handoff GRADE=1ghz``
those of the 1 GHz grade in ``build/handoff_1ghz/<revision>/<level>/``. Views that the flow has already
built are copied, and the rest are made from the final database by make
rules, so the folder always matches one routed database. Each Liberty
view, and each SPEF of the top, is written in a session that loads its
corner alone. B0 changes the cluster alone, so B0's top folder holds A0's
top views with the GDS that places the B0 cluster.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Used for
   * - ``<level>.odb``, ``<level>.def``
     - the final database and its DEF
     - ECOs, and reading pin and blockage shapes
   * - ``<level>.gds``
     - the layout; the top's holds the cluster's GDS as the child of
       each cluster instance, and the memories are empty cells
     - the chip's GDS merge, DRC and LVS
   * - ``<level>.lef``
     - outline, signal pins, the M5 straps as ``VDD`` and ``VSS`` pins,
       and every layer that the block uses blocked over its whole area
     - placing and routing the level above
   * - ``pea_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing view of the cluster at SS, TT and FF
     - timing the top with the cluster as one cell
   * - ``<level>.v``
     - netlist without supply pins, taps and fill
     - timing and simulation
   * - ``<level>.pg.v``
     - netlist with ``VDD`` and ``VSS`` on every cell, taps and fill
       included
     - LVS
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed block, extracted at each corner
     - timing with the netlist, flat or with the cluster's view
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the constraints of each mode in the grade of the folder, as the
       timer reads them on the routed block, written out as plain SDC (the
       files in ``constraints/`` source the sign-off helper); the hand-off
       fails unless each clock has its grade's period
     - timing the block in the chip's modes
   * - ``pin_order.txt``
     - every signal pin with its edge, order along that edge, layer and
       centre
     - checking the pin plan of the level above
   * - ``scan_chains.txt``
     - each scan chain in shift order
     - pattern generation and the chip's chain plan

The top has no Liberty view. The chip times the array from its netlist
and SPEF, with the cluster's Liberty views or with the cluster's netlist
and SPEF, as ``make flat-timing`` does.

``pin_order.txt`` is written by ``flow/pin_order.py`` from the final DEF
and is read by no flow. West and east pins are counted from the south end
and south and north pins from the west end, and positions are pin centres
in um. A cluster line reads, for example::

    west       1 M4          0.120      2.988 input     scan_in[0]

The views leave things out that the level above must know:

* The LEF blocks M1 to M5 over the whole cluster, so the top routes over
  it on M6 and up and meets it at its pins alone.
* The Liberty view holds the arcs between the ports and the clock and the
  timing checks at the inputs. Paths inside the cluster are not in it, and
  they are signed off at the cluster level. It also leaves out the SRAMs'
  typical-only derate of 10%, which the cluster's own constraints apply,
  and it counts no driving cell on its inputs.
* The SPEF is of the block alone. It holds no coupling to wires of the
  level above, and the kit has one set of extraction rules, so the three
  corners' files hold the same parasitics.
* The netlist without supply pins is for timing and simulation, the one
  with them for LVS.

The Liberty view is written from the table delays with the cluster's
own derates, without the layout tool's projection of sign-off's coupling
factors, because the level above applies its own reading. On the top's
worst paths across the cluster pins, it is pessimistic against flat
timing by up to 8 ps in setup and 10 ps in hold, and optimistic by at
most 0.3 ps (run record "Cluster view against flat timing", section
"Views from plain table delays").
