Cluster view against flat timing
================================

The top is signed off with each cluster as one cell, timed by the
cluster's Liberty view. We checked that view against flat timing on the
paths where it matters: the top's worst paths into and out of a cluster,
setup at the slow corner and hold at the fast one.

``make abstract-against-flat BLOCK=pea_top`` runs two timing sessions a
corner on the routed top's netlist and SPEF with the functional
constraints. The first links the cluster's Liberty view of that corner,
times every signal pin of the eight copies and keeps the ten input pins
and the ten output pins with the least slack. The second links the
cluster's routed netlist with its SPEF on every copy, as flat timing does
(memories with their 10% derate), and times the worst path through the
same pins, now hierarchical ones. The target fails when the view shows
more than 2 ps more slack than the flat netlist at any pin
(``COMPARE_TOLERANCE``), or when an input is missing, a cell has no timing
view or a pin has no path. The reports are in
``build/pea_top/reports/abstract_against_flat/``.

The top was laid out for this from commit b0a406d, whose layout scripts
are those of e6fa3b1, around the cluster build of the same scripts.

Results
-------

The view is pessimistic at every pin compared, at both corners.

.. list-table::
   :header-rows: 1

   * - Check
     - Pins
     - Least slack, view (ps)
     - Least slack, flat (ps)
     - Flat minus view (ps)
   * - Setup at SS, into a cluster
     - 10
     - +26.5
     - +103.1
     - +58.9 to +82.5
   * - Setup at SS, out of a cluster
     - 10
     - +88.9
     - +134.3
     - +6.5 to +135.1
   * - Hold at FF, into a cluster
     - 10
     - +48.8
     - +64.8
     - +8.8 to +34.5
   * - Hold at FF, out of a cluster
     - 10
     - +25.2
     - +46.6
     - +6.0 to +26.2

Every pin compared, at the slow corner (``reports/abstract_against_flat/slow.txt``)::

    pin                            side    abstract      flat difference  flat path
    u_cluster0/scan_in[14]         input       26.5     103.1    +76.7  scan_in[14] -> u_cluster0/pe[0].u_pe.operand_b[15]$_DFF_P_/SI
    u_cluster0/scan_in[17]         input       36.2     118.0    +81.8  scan_in[17] -> u_cluster0/pe[0].u_pe.product_carry[22]$_DFF_P_/SI
    u_cluster0/scan_in[19]         input       37.1     119.6    +82.5  scan_in[19] -> u_cluster0/pe[0].u_pe.write_lanes_s5[1]$_DFF_P_/SI
    u_cluster0/scan_in[15]         input       40.5     113.9    +73.4  scan_in[15] -> u_cluster0/pe[0].u_pe.operand_a[7]$_DFF_P_/SI
    u_cluster0/scan_in[12]         input       45.0     115.3    +70.3  scan_in[12] -> u_cluster0/load_data[0]$_DFF_P_/SI
    u_cluster0/scan_in[16]         input       50.6     118.7    +68.1  scan_in[16] -> u_cluster0/pe[0].u_pe.product_sum[20]$_DFF_P_/SI
    u_cluster0/scan_in[7]          input       51.8     112.7    +60.9  scan_in[7] -> u_cluster0/u_switch.west_output[11]$_DFF_P_/SI
    u_cluster0/scan_in[8]          input       52.1     119.2    +67.1  scan_in[8] -> u_cluster0/u_switch.west_output[15]$_DFF_P_/SI
    u_cluster0/scan_in[11]         input       53.6     117.1    +63.5  scan_in[11] -> u_cluster0/pe[1].u_pe.product_carry[20]$_DFF_P_/SI
    u_cluster0/scan_in[6]          input       54.0     113.0    +58.9  scan_in[6] -> u_cluster0/u_switch.west_output[8]$_DFF_P_/SI
    u_cluster6/lw_out_valid        output      88.9     223.9   +135.0  u_cluster6/u_switch.west_output_valid$_DFF_P_/QN -> u_cluster5/east_input[7]$_DFFE_PP_/D
    u_cluster5/lw_out_valid        output      88.9     224.0   +135.0  u_cluster5/u_switch.west_output_valid$_DFF_P_/QN -> u_cluster4/east_input[7]$_DFFE_PP_/D
    u_cluster4/lw_out_valid        output      96.4     231.4   +135.0  u_cluster4/u_switch.west_output_valid$_DFF_P_/QN -> u_cluster3/east_input[7]$_DFFE_PP_/D
    u_cluster7/scan_out[13]        output      96.6     134.3    +37.7  u_cluster7/pe[2].u_pe.register_file[13][5]$_DFFE_PP_/QN -> scan_out[13]
    u_cluster7/lw_out_valid        output      99.1     234.1   +135.0  u_cluster7/u_switch.west_output_valid$_DFF_P_/QN -> u_cluster6/east_input[7]$_DFFE_PP_/D
    u_cluster7/scan_out[11]        output      99.8     141.3    +41.5  u_cluster7/pe[3].u_pe.wr_addr_s4[3]$_DFF_P_/QN -> scan_out[11]
    u_cluster7/scan_out[9]         output     119.1     139.0    +20.0  u_cluster7/pe[3].u_pe.product_carry[23]$_DFF_P_/QN -> scan_out[9]
    u_cluster2/lw_out_valid        output     148.9     284.0   +135.1  u_cluster2/u_switch.west_output_valid$_DFF_P_/QN -> u_cluster1/east_input[7]$_DFFE_PP_/D
    u_cluster7/scan_out[8]         output     152.7     159.2     +6.5  u_cluster7/u_switch.east_output[10]$_DFF_P_/QN -> scan_out[8]
    u_cluster7/scan_out[6]         output     154.3     161.1     +6.8  u_cluster7/u_switch.east_output[5]$_DFF_P_/QN -> scan_out[6]

At the fast corner (``reports/abstract_against_flat/fast.txt``)::

    pin                            side    abstract      flat difference  flat path
    u_cluster0/scan_in[19]         input       48.8      83.3    +34.5  scan_in[19] -> u_cluster0/pe[0].u_pe.write_lanes_s5[1]$_DFF_P_/SI
    u_cluster0/scan_in[18]         input       49.6      72.8    +23.2  scan_in[18] -> u_cluster0/pe[0].u_pe.product_sum[22]$_DFF_P_/SI
    u_cluster0/scan_in[17]         input       50.7      78.3    +27.6  scan_in[17] -> u_cluster0/pe[0].u_pe.product_carry[22]$_DFF_P_/SI
    u_cluster7/ld_data[39]         input       54.5      64.8    +10.3  u_tap7.bus_data[39]$_DFF_P_/QN -> u_cluster7/load_data[39]$_DFF_P_/D
    u_cluster7/ld_data[32]         input       55.9      65.8     +9.9  u_tap7.bus_data[32]$_DFF_P_/QN -> u_cluster7/load_data[32]$_DFF_P_/D
    u_cluster7/ig_lane1[3]         input       56.5      65.3     +8.8  u_tap7.ig_lane1[3]$_DFFE_PP_/QN -> u_cluster7/ingress1_s1[3]$_DFF_P_/D
    u_cluster0/scan_in[8]          input       56.6      74.7    +18.1  scan_in[8] -> u_cluster0/u_switch.west_output[15]$_DFF_P_/SI
    u_cluster0/scan_in[10]         input       56.9      72.3    +15.4  scan_in[10] -> u_cluster0/west_input[14]$_DFFE_PP_/SI
    u_cluster0/scan_in[16]         input       57.0      77.0    +19.9  scan_in[16] -> u_cluster0/pe[0].u_pe.product_sum[20]$_DFF_P_/SI
    u_cluster7/ld_data[36]         input       57.1      65.9     +8.8  u_tap7.bus_data[36]$_DFF_P_/QN -> u_cluster7/load_data[36]$_DFF_P_/D
    u_cluster7/scan_out[16]        output      25.2      46.7    +21.5  u_cluster7/pe[2].u_pe.register_file[11][7]$_DFFE_PP_/QN -> scan_out[16]
    u_cluster7/scan_out[18]        output      26.8      51.5    +24.7  u_cluster7/pe[2].u_pe.register_file[5][4]$_DFFE_PP_/QN -> scan_out[18]
    u_cluster7/scan_out[15]        output      29.4      47.4    +18.0  u_cluster7/pe[2].u_pe.register_file[11][15]$_DFFE_PP_/QN -> scan_out[15]
    u_cluster7/scan_out[12]        output      30.1      46.6    +16.4  u_cluster7/pe[3].u_pe.write_row_s5[6]$_DFF_P_/QN -> scan_out[12]
    u_cluster7/scan_out[19]        output      31.8      58.0    +26.2  u_cluster7/pe[2].u_pe.register_file[5][14]$_DFFE_PP_/QN -> scan_out[19]
    u_cluster7/scan_out[17]        output      32.8      55.2    +22.4  u_cluster7/pe[2].u_pe.register_file[5][10]$_DFFE_PP_/QN -> scan_out[17]
    u_cluster7/scan_out[14]        output      33.0      53.6    +20.6  u_cluster7/pe[2].u_pe.register_file[13][9]$_DFFE_PP_/QN -> scan_out[14]
    u_cluster7/scan_out[10]        output      36.6      55.9    +19.3  u_cluster7/pe[3].u_pe.operand_b[1]$_DFF_P_/QN -> scan_out[10]
    u_cluster7/eg_valid[0]         output      38.3      49.1    +10.8  u_cluster7/u_switch.egress_valid[0]$_DFF_P_/QN -> u_tap7.egress_valid[0]$_DFFE_PP_/D
    u_cluster5/eg_lane1[9]         output      40.8      46.9     +6.0  u_cluster5/u_switch.egress_lane1[9]$_DFF_P_/QN -> u_tap5.egress_lanes[25]$_DFFE_PP_/D

Where the difference comes from
-------------------------------

We took two paths apart with full clock reports in both sessions.

``scan_in[14]`` into cluster 0 (setup, +76.7 ps). The top's constraints
count the input budget from the mean clock arrival at the registers that
the timer sees. With the view linked, the cluster's registers are hidden,
and the reference register is one of the top's at 691.2 ps, against
666.2 ps in the flat session. That accounts for 25 ps. The other 51.6 ps
lie in the view's setup check at the pin, 177.8 ps, where the flat path
leaves 126.2 ps between the pin and the scan flop (clock uncertainty
taken off in both).

``lw_out_valid`` from cluster 6 to cluster 5 (setup, +135.0 ps). Both ends
are views here. The view's clock-to-output arc is 620.5 ps, where the flat
path reaches the pin 509.9 ps after the clock pin, so 110.6 ps come from
the launching view. The capturing view's setup check is 181.8 ps against
140.3 ps flat, another 41.5 ps. The top's wire buffers behind the pin are
17.6 ps faster in the view session, because the view drives them with a
sharper edge. Part of the launch difference is the top's 5% late derate,
which is applied to the view's arcs on top of the cluster's own
(620.5 ps is 591 ps derated). Timed alone with its own constraints, which
put 10 fF on every output, the cluster reaches ``lw_out_valid`` 568.8 ps
after its clock pin, so the rest comes with the cluster's own timing of
the port and not from the top's wiring. We have not traced it further.

The same paths on every copy differ by the same amount (``lw_out_valid``
of clusters 2, 4, 5, 6 and 7 all by +135.0 ps), so the difference belongs
to the view and not to the placement of a copy.

The shifted reference touches the top's own port paths too. With the
cluster flat, the top's input and output budgets count from a reference
25 ps earlier at SS than with the view.

Bad inputs
----------

The fast view given as the slow one, which makes the view optimistic::

    $ make abstract-against-flat-slow BLOCK=pea_top COMPARE_CLUSTER_LIB=build/pea_cluster/pea_cluster_fast.lib \
        COMPARE_DIR=build/checks/bad_compare
    u_cluster7/scan_out[7]         output     389.9     166.2   -223.7  u_cluster7/pe[3].u_pe.product_sum[24]$_DFF_P_/QN -> scan_out[7]
    abstract_against_flat: FAIL the view is optimistic by more than 2 ps at 19 pins (u_cluster0/scan_in[19] u_cluster0/scan_in[17] u_cluster0/scan_in[14] u_cluster0/scan_in[15] u_cluster0/scan_in[12])
    make: *** [flow/pea_top/pea_top.mk:68: abstract-against-flat-slow] Error 1

A view that is not there::

    $ make abstract-against-flat-fast BLOCK=pea_top COMPARE_CLUSTER_LIB=build/pea_cluster/pea_cluster_ff.lib \
        COMPARE_DIR=build/checks/bad_compare
    abstract_against_flat: FAIL cannot read build/pea_cluster/pea_cluster_ff.lib

While the script was written, a session whose cell libraries were not
found linked every standard cell as an empty box with only a warning, and
timed the rest. The script now counts the cells without a timing view and
fails on any. With the RVT libraries alone (the top's database taken as
it is, so that no stage is redone)::

    $ make abstract-against-flat-slow BLOCK=pea_top VT=R COMPARE_DIR=build/checks/bad_compare -o build/pea_top/final.odb
    abstract_against_flat: FAIL 9418 cells have no timing view

Not checked
-----------

Only the functional mode was compared, on the ten worst pins of each side
at each corner. Setup at FF, hold at SS and the typical view were not
compared, nor was B0. The memories keep their typical views with the 10%
derate, so every figure here that involves a memory is an estimate.

On the resized cluster
----------------------

The comparison was run again on the builds of the clean ``make signoff``
run at commit 0e7233d (``make abstract-against-flat BLOCK=pea_top``, then
``abstract-against-flat-fast``, since the slow corner's failure stops the
target). It fails at both corners, on scan pins only:

* setup at SS: the view is optimistic at two scan outputs of cluster 7,
  by 4.6 ps (``scan_out[7]``, 55.0 ps with the view, 50.4 ps flat) and
  6.8 ps (``scan_out[3]``, 59.3 against 52.5 ps);
* hold at FF: the view is optimistic at eight scan inputs of cluster 0, by
  3.7 to 9.1 ps (``scan_in[8]``, 56.6 ps with the view, 47.5 ps flat).

Every other pin compared is pessimistic in the view, as before, up to
150.8 ps (``scan_in[19]``, whose view slack is -17.8 ps against 133.0 ps
flat). Flat timing, which the own checks hold to, passes at both corners
(+82.9 ps setup at SS, +7.8 ps hold at FF), so no path fails; but the
cluster's view does not bound its scan paths from above, and an
integrator who times only against the view would see up to 9 ps more hold
slack at the scan inputs than there is. The cause was not traced.

Views from plain table delays
-----------------------------

The layout steps time with the layout tool's projection of sign-off's
coupling and stage factors on top of the tables, and the views had been
written in such a session, so they kept those factors. The top's sign-off
reads a view as given and adds its own reading of the top, so the
cluster's share was counted twice. The slow view stated a minimum period
of 1,130 ps (the top failed ``min_period`` by 17.6 ps), although the
cluster's own sign-off meets 1.111 ns with 65.6 ps to spare. Timed in
one session on the routed cluster, the worst setup slack at SS was
+12.1 ps with the projection and +88.6 ps without it, and the worst hold
at FF +14.5 ps without it, the figure that the cluster's sign-off gives.

The views are now written with the projection off (``tools/view_hook.tcl``,
sourced by ``flow/common/abstract.tcl``). The slow view's minimum period
is 1,013 ps. The top was laid out again on these views (commit 18afdec,
A0 cluster of the clean run at 0e7233d), and sign-off's slack check on it
(``signoff run signoff/pea_top.toml --only slack,electrical``)::

    PASS  electrical   13 of 13 items passed, 545 s
    FAIL  slack        42 of 44 items passed, 547 s
            fail pending/setup/func/SS: nothing fails under the pending row pea_top:slack:setup/func/SS: remove the row
            fail pending/min_period/func/SS: nothing fails under the pending row pea_top:slack:min_period/func/SS: remove the row
    figures: period_ns=1.111 setup_slack_ns=0.044452 hold_slack_ns=0.008186

    u_cluster0/core_clk                     1.111000    1.013130    0.097870 (MET)

The two misses are the open-item rows, which no longer match a failure,
and were removed. ``make abstract-against-flat BLOCK=pea_top`` on this
top passes at both corners. The view is now slightly pessimistic at every
pin compared and optimistic by at most 0.3 ps (hold at ``scan_in[8]``):

.. list-table::
   :header-rows: 1

   * - Check
     - Pins
     - Least slack, view (ps)
     - Flat minus view (ps)
   * - Setup at SS, into a cluster
     - 10
     - +65.8
     - +6.3
   * - Setup at SS, out of a cluster
     - 10
     - +199.3
     - +7.8 to +8.0
   * - Hold at FF, into a cluster
     - 10
     - +68.2
     - -0.3 to -0.2
   * - Hold at FF, out of a cluster
     - 10
     - +28.2
     - -0.2 to +10.2

::

    abstract_against_flat: pass, 20 pins at the slow corner, largest difference +8.0 ps
    abstract_against_flat: pass, 20 pins at the fast corner, largest difference +10.2 ps

The earlier optimism at scan pins came with a top balanced against the
old views. The same new views read against that old top gave differences
of up to 40 ps either way at the scan ports, and none at the other pins,
since the top's port budgets count from the mean clock arrival of the
registers that the timer sees, which moves when the top is rebuilt.
