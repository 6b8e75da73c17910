Timing constraints
==================

Each level has one SDC per mode in ``constraints/``: ``func`` and ``shift``
for ``pea_top`` and for ``pea_cluster``. The clock definitions and the case
analysis of each mode stand in its own file, which then sources the level's
common file with the uncertainty, the derates, the drivers and loads, the
port budgets and the exceptions.

The 1 GHz speed grade has its own files, ``pea_top_1ghz.*.sdc`` and
``pea_cluster_1ghz.*.sdc``. Each sets the grade's ``core_clk`` period
(``grade_period``, 1000 ps) and, in the cluster, its port budget
(``cluster_port_budget``, 500 ps), then sources the level's own file of the
same mode. Everything else is the same in both grades, the top's port
budgets included, which are absolute. The tables below give the 900 MHz
figures; "The 1 GHz grade" at the end gives the grade's.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``cfg_clk``
     - ``scan_mode``, ``scan_en``
   * - ``func``
     - 1111 ps
     - 2222 ps, rising edges on ``core_clk``'s
     - 0
   * - ``shift``
     - 10000 ps
     - 10000 ps, in phase
     - 1

Both clocks are top ports and are created there, so no generated clock is
needed. Because ``cfg_clk`` is ``core_clk`` divided by two with aligned
rising edges, the timer sees one domain: a path from ``cfg_clk`` to
``core_clk`` gets 1111 ps, and a path the other way gets the 1111 ps from
the later ``core_clk`` edge to the next ``cfg_clk`` edge. There are no clock
groups and no false paths between them.

Every mode uses 35 ps of setup and 10 ps of hold uncertainty, and 5% early
and late derates on all cells and nets. The ``core_clk`` and ``cfg_clk``
pins may arrive up to 20 ps apart, either sign (integration notes,
"Clocks"), so the top gives every path from one clock to the other 20 ps
more of each, 55 ps for setup and 30 ps for hold. That counts the ports
timed against the other clock too. The SRAM views are typical only, so
the cluster derates their arcs and checks by 10%, which turns the 218 ps
clock to output of ``fakeram_256x64`` into 240 ps and its 50 ps setup into
55 ps.

Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), so they stay right once the clock tree is built.
Every input is driven by ``BUFx4_ASAP7_75t_R``, the clocks too, and every
output drives 10 fF. The cluster's timing views are written from
``pea_cluster.view.sdc``, which drops the driving cells because they would
otherwise be counted into every arc of the view (the top has a
``pea_top.view.sdc`` of the same kind). The views keep the derates, and the
top derates the cluster's arcs again, so the variation inside a cluster is
counted twice at the top, on the safe side.

Top scan ports
--------------

In ``shift`` the tester drives the chains through the chip's test pads and
routing, so ``scan_in`` and ``scan_out`` get 4000 ps of outside delay each
and the top keeps 2000 ps of the 10 ns period for the wire from the west
pins to cluster 0 and from cluster 7, or the last flop of a top chain, to
the east pins. In ``func`` the chains are idle, and the scan ports get the
500 ps budget of the stream interfaces, from ``core_clk`` except for chain
31. That chain holds the top's ``cfg_clk`` flops and ends 785 um from its
port, so its ports count from ``cfg_clk``, the clock of its data.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` have no input delay, since they are
asserted asynchronously and released through ``pea_reset_sync``. Every path
from such a pin is bounded by ``set_max_delay -ignore_clock_latency`` to
one period of its own clock, and its hold (removal) check is dropped,
because the second synchronizer stage takes the release.

The synchronizer outputs also gate the ready and valid outputs, which fall
as soon as the reset is asserted, with no clock. The timer only follows a
path through a synchronizer's asynchronous clear when the top's SDC sets
``sta_preset_clear_arcs_enabled``, and the SDC then bounds those paths to
one period of the domain's clock from the reset pin to the output pin. A
path delay counts the output budget inside its bound, so the bound is the
period plus the budget.

.. list-table::
   :header-rows: 1

   * - Reset
     - Gated outputs
     - Pin to pin (ps)
     - ``set_max_delay`` (ps)
   * - ``core_rst_n``
     - ``s_axis_tready``, ``m_axis_tvalid``
     - 1111
     - 1611
   * - ``core_rst_n``, through its ``cfg_clk`` synchronizer
     - ``s_axil_awready``, ``s_axil_wready``
     - 2222
     - 3322
   * - ``cfg_rst_n``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``
     - 2222
     - 3322

The bound is a period rather than what is left of one after the output
budget, because ``m_axis_tvalid`` is gated by its own synchronizer at the
east end, a whole spine's length (about 830 um) from the reset pin on the
west edge. The first placements of the top needed 750 to 800 ps from pin to
pin for that path, against the 611 ps that the tighter bound would have
left.

Cluster port budgets
--------------------

Every cluster port is registered within about 10 um of its pin, and every
net outside the cluster starts or ends at a register close by: a spine tap
under the south edge, or the neighbour's port register across the 8 um
channel on the west and east edges. Neither side of such a hop needs much
of the cycle, so the outside gets a budget of about half the period and the
inside keeps the rest.

.. list-table::
   :header-rows: 1

   * - Prefix
     - Direction
     - Budget, max and min (ps)
     - Reason
   * - ``rst_n``, ``sl_``, ``ld_``, ``ig_``
     - in
     - 550, 0
     - from a tap register under the south edge
   * - ``eg_``, ``st_``
     - out
     - 550, 0
     - into a tap register under the south edge
   * - ``lw_in_``, ``le_in_``, ``ol_in_``
     - in
     - 550, -50
     - from the neighbour's output register across the channel; the
       receiving side keeps the hold margin
   * - ``lw_out_``, ``le_out_``, ``ol_out_``
     - out
     - 550, 0
     - into the neighbour's input register across the channel
   * - ``scan_in``
     - in
     - 550, -50 in ``func``; 5000, -50 in ``shift``
     - the west neighbour's last scan flop, as a link
   * - ``scan_out``
     - out
     - 550, 0 in ``func``; 5000, 0 in ``shift``
     - the east neighbour's first scan flop, as a link

``scan_mode`` and ``scan_en`` are constant in each mode and have no budget.

Tap interface. At the slow corner the tap's flop has about 70 ps from
clock to output, the wire of up to 50 um with one buffer takes about
35 ps, and the two registers may be up to 100 ps apart in clock arrival
(the specification's skew limit). The top therefore needs about 205 ps of
its 550 ps. Inside, a 10 um wire, the input buffer and the setup time take
about 60 ps of the 526 ps that remain after the uncertainty
(1111 - 35 - 550).

Links. A link word leaves one cluster's output register and must reach the
neighbour's input register in the same cycle. With ``X`` the output budget
of the sender and ``Y`` the input budget of the receiver, each side may use
up to ``1076 - X`` and ``1076 - Y`` ps, so the hop closes whenever
``X + Y >= 1076 + wire``. The wire across the channel and the two 10 um
pin wires take about 5 ps, and ``550 + 550 = 1100`` leaves 19 ps. Because
each side also counts the 35 ps uncertainty that the hop counts once, the
mean clock arrivals of two neighbours may differ by about 50 ps before the
hop fails. The top's tree must keep them closer than that.

Hold across the channel. The two clusters share the top's clock trunk up to
its last branch, and for clusters 3 and 4 only up to the root in the middle
of the spine. Their unshared clock paths are each at most about 500 ps at
the slow corner: the cluster's own tree of about 300 ps and a trunk branch.
A 5% derate either way moves the two arrivals apart by up to 50 ps, so a
link word may change up to 50 ps before the receiver's mean clock arrival.
The receiving cluster keeps that margin with delay cells next to its input
registers, so that the top needs none in the 8 um channel, which it keeps
for the link wires. Outputs have a
minimum budget of 0, which a register output meets by its clock to output.
On the south edge the top keeps the hold margin itself, since the spine has
room for delay cells.

Scan shift. A chain hop between neighbours is a link hop at 10 ns, so each
side gets half the period and the inputs keep the same 50 ps hold margin.

The 1 GHz grade
---------------

At 1000 ps the grade keeps the rule of about half the period for the
outside, so every cluster budget of 550 ps becomes 500 ps, and the
``func`` scan ports follow the links. The minimum budgets stay as they are,
and so does ``shift``.

Tap interface. The top still needs about 205 ps of its 500 ps. Inside, the
same 60 ps of wire, input buffer and setup now come out of 465 ps
(1000 - 35 - 500).

Links. The hop closes when ``X + Y >= 965 + wire``, and ``500 + 500 =
1000`` leaves 30 ps over the 5 ps of wire, against 19 ps at 900 MHz. The
neighbours' mean clock arrivals may then differ by about 65 ps before the
hop fails, so the top's tree has a little more room here than at 900 MHz.

Hold across the channel. The receiving cluster keeps the 50 ps margin on
its link inputs, which covers the derate on unshared clock paths of up to
500 ps at the slow corner, as at 900 MHz.

The top's reset bounds count in the grade's periods: 1000 ps from
``core_rst_n``, 1500 ps from it to ``s_axis_tready`` and ``m_axis_tvalid``
and 3100 ps to the AXI4-Lite write readies, 2000 ps from ``cfg_rst_n`` and
3100 ps from it to the AXI4-Lite readies and valids. The 20 ps between the
clock pins is the same in both grades.

