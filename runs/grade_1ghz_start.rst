The 1 GHz grade: starting point
===============================

Before any layout of the grade, we timed the routed layouts of release 1.0
(clean run at 7ee7f95) against the grade's constraints: ``core_clk`` at
1,000 ps, ``cfg_clk`` at 2,000 ps, and the cluster's port budgets at 500 ps
(constraints document, "Cluster port budgets"). The sign-off command's
slack check ran on each level with the grade's configuration, whose files
pointed at the 1.0 cluster and top::

    signoff run signoff/pea_cluster_1ghz.toml --only slack -j 4
    signoff run signoff/pea_top_1ghz.toml --only slack -j 4

The top was timed with the 1.0 cluster's views as they are, which were
written at 900 MHz. The endpoints were then sorted by path class with
``flow/path_classes.py`` from each run's ``timing/func/SS/sta.tsv``. A
class is named by the first pattern that either end of the path matches:
ports first, then link and offload hops, spine taps, the ``cfg_clk`` side,
memory pins, the accumulate loop, the switch and the rest of the PE.

Cluster
-------

::

    FAIL  slack        35 of 36 items passed, 225 s
            fail setup/func/SS: -0.010824 ns (at least 0), pe[0].u_pe.dst_s5[1]$_DFF_P_/QN to
                 pe[0].u_pe.register_file[2][5]$_DFFE_PP_/D; 4 of 6123 endpoints miss, by 0.02756 ns in all

.. list-table:: Cluster setup at SS, 1.0 layout at 1,000 ps
   :header-rows: 1

   * - Class
     - Missing
     - Worst (ps)
     - Under 30 ps
   * - PE datapath (register file write)
     - 1
     - -10.8
     - 7
   * - accumulate loop
     - 3
     - -9.4
     - 21
   * - port paths (link inputs)
     - 0
     - +3.9
     - 23
   * - memory access
     - 0
     - +21.2
     - 4
   * - switch
     - 0
     - +280.1
     - 0

Hold at FF passed (+14.5 ps, as at 900 MHz). So the cluster misses by
11 ps on four endpoints, with 55 endpoints under 30 ps. The worst path
goes from ``dst_s5`` to a register file write enable through 15 hold
buffers (about 400 ps at SS), which the 900 MHz layout put in for hold at
FF, where the capture flop's leaf was 25 ps later than the launch's.
The accumulate loop is the other class: its 40-bit add from
``product_carry`` and ``product_sum`` into ``accumulator`` has no hold
buffers and simply needs the period.

Top
---

::

    FAIL  slack        40 of 42 items passed, 736 s
            fail setup/func/SS: -0.023415 ns (at least 0), scan_in[30] to
                 u_tap0.u_item_data.step[5].value[33]$_DFF_P_/SI; 29 of 25474 endpoints miss, by 0.2111 ns in all
            fail min_period/func/SS: -0.015745 ns (at least 0), u_cluster0/core_clk; 8 of 8 endpoints miss

.. list-table:: Top setup at SS, 1.0 layout at 1,000 ps
   :header-rows: 1

   * - Class
     - Missing
     - Worst (ps)
     - Under 30 ps
   * - port paths
     - 29
     - -23.4
     - 188
   * - ``cfg_clk`` side
     - 0
     - +167.1
     - 0
   * - link and offload hops
     - 0
     - +262.3
     - 0
   * - spine taps
     - 0
     - +265.7
     - 0

Every miss is a port path: ingress data into ``u_ingress_fifo.pin_data``
(7), ``scan_in`` into the first flop of a top chain (11), and the egress
stream's ``m_axis_tready`` into the egress FIFO (11). The worst one shows
why. The input budget of 500 ps counts from the reference register's
late clock arrival, 672 ps, while the capturing tap flop's early arrival
is 589 ps, so 83 ps of the cycle go to the 5% derate on a tree that is
almost all unshared, and to skew. Of the 392 ps left from the pin to the
flop, 360 ps are eleven hold buffers, which the 900 MHz layout needed
because the same derate at FF asks for about 50 ps of delay on every
input whose minimum delay is 0. The min_period miss is the 1.0 cluster
view's own figure (1.016 ns, that of a cluster timed at 900 MHz), which
a view of the grade's cluster replaces.

What it decides
---------------

Neither level is far off, and neither miss asks for an RTL change. The
cluster's misses are a register file write path carrying hold buffers and
the accumulate loop, both of which a layout repaired at 1,000 ps should
close. The top's misses all come from the length of its clock tree: the
top's registers are clocked at about 670 ps at SS to match the clusters'
registers (a 330 ps trunk and the cluster's own 280 ps tree), and the
derate on that insertion costs every port path both its setup and, by
way of hold buffers, its delay. So the grade builds the cluster's tree
and the top's leaf trees from SLVT buffers, which shortens the insertion
that the top balances to, and lays both levels out again at 1,000 ps.

Not done here: hold at FF was read only for the cluster and the top as
a whole (+14.5 ps and +10.1 ps), and the shift mode and the TT corner
were timed by the same runs and passed.
