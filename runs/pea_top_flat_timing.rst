Flat timing of the array
========================

``make flat-timing BLOCK=pea_top`` times the whole array as one design in
OpenSTA, one corner a session: the routed top's netlist and SPEF, and the
cluster's routed netlist with its SPEF read onto each of the eight copies
(``read_spef -path u_clusterN``). The constraints are the top's functional
ones, with the memories' 10% derate of the cluster's constraints. Clock
arrivals are taken midway between early and late, as the port budgets
take them. The script is the project's skew check: it exits 1 when the
``core_clk`` skew over every register and memory clock pin, or the
distance between ``cfg_clk`` registers and the ``core_clk`` registers they
exchange data with, is over 100 ps, and when an input is missing, the
netlists do not link or a net with loads has no parasitics.

The cluster's views, netlist and SPEF are those of the cluster flow's
routed block (the same files that ``build/pea_cluster/`` held at the
time of writing).

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - ``core_clk`` skew (ps)
     - ``cfg_clk`` offset, mean (ps)
     - ``cfg_clk`` offset, worst pair (ps)
   * - SS
     - +23.3
     - 0
     - +36.0
     - 0
     - 51.4
     - -23.0
     - 29.0
   * - FF
     - +272.2
     - 0
     - +10.2
     - 0
     - 35.1
     - -14.4
     - 19.6

``core_clk`` at the slow corner (``reports/flat/slow.txt``)::

    part           pins     first      last      mean      skew  earliest    latest
    top           11694     592.6     633.9     616.3      41.3     553.1     680.1
    u_cluster0     2620     620.8     644.0     627.3      23.2     576.8     688.8
    ...
    u_cluster7     2620     619.7     642.9     626.2      23.2     575.8     687.6
    all           32654     592.6     644.0     621.8      51.4     553.1     688.8

    cfg_clk: 305 registers, 584.3 to 587.9 ps, mean 586.8
    core_clk registers that exchange data with them: 388

At the fast corner the top's registers stand at 363.6 to 389.8 ps and the
clusters' at 371.0 to 398.7 ps. On the mean the top's registers come
about 9 ps (SS) and 6 ps (FF) before the clusters'. The delay lines were
trimmed on the global routes to the clusters' pins plus the insertion of
the cluster's view. On the extracted routes the top's trees came out about
6 ps earlier against that aim, and the clusters' registers stand about
3 ps later behind their pins than the view says. The worst setup
path is inside the egress FIFO (+23.3 ps), and the closest hold checks
are scan inputs of tap registers (+10.2 ps at FF), which the functional
mode keeps.

Bad inputs
----------

Two runs with wrong inputs, both ending in make's error from the script's
exit code 1. A file that is not there::

    $ make flat-timing-slow BLOCK=pea_top FLAT_CLUSTER_SPEF=build/pea_top/cluster/pea_cluster_typical.spef
    flat_timing: FAIL cannot read build/pea_top/cluster/pea_cluster_typical.spef
    make: *** [flow/pea_top/pea_top.mk:49: flat-timing-slow] Error 1

The top's SPEF read onto the cluster copies::

    $ make flat-timing-fast BLOCK=pea_top FLAT_CLUSTER_SPEF=build/pea_top/pea_top.spef
    flat_timing: FAIL 134136 nets with loads have no parasitics (u_cluster0/_1555_/Y ...), 30431 only part of them
    make: *** [flow/pea_top/pea_top.mk:49: flat-timing-fast] Error 1

The first passing run took two tries. The first runs failed on 588 nets
without parasitics and 2,197 with only part of them. The clock, reset and
scan buffers placed by script drove nets of their own names, and the
timer read the nodes of such a net in the SPEF (``clock_trunk110_1:6``) as
pins of the buffer. Those nets are now named with ``_out``. Reading the
top's SPEF a second time after the constraints then cut 2,095 nets at the
cluster pins. The constraints are now read first. The 588 nets left are
tie cells abutted to their loads, memory outputs that nothing reads and
19 hold buffers in each cluster copy that drive nothing
(``u_clusterN/hold2178`` to ``hold2196``), and the check passes over
nets without loads and tie cells.

Not checked
-----------

Only the functional mode was timed, and the memories keep their typical
views with the 10% derate. The cluster's netlist and SPEF were checked to
link and annotate, not to match its GDS.
