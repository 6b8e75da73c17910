name,figure,value
pea_cluster,bench_cycles,13051
pea_cluster,bench_ingress_beats_per_cycle,1
pea_cluster,bench_mac_per_pe_cycle,1
pea_cluster,cell_area_um2,2644.36
pea_cluster,core_area_um2,9399.38
pea_cluster,die_area_um2,9399.38
pea_cluster,excepted_endpoints,0
pea_cluster,exceptions,4
pea_cluster,hold_slack_ns,0.014477
pea_cluster,period_ns,1.111
pea_cluster,power_mw,55.5709
pea_cluster,setup_slack_ns,0.064932
pea_cluster,synth_cells,14006
pea_cluster,timed_endpoints,12458
pea_cluster,wire_length_um,153903
pea_cluster_1ghz,bench_cycles,13051
pea_cluster_1ghz,bench_ingress_beats_per_cycle,1
pea_cluster_1ghz,bench_mac_per_pe_cycle,1
pea_cluster_1ghz,cell_area_um2,2618.36
pea_cluster_1ghz,core_area_um2,9399.38
pea_cluster_1ghz,die_area_um2,9399.38
pea_cluster_1ghz,excepted_endpoints,0
pea_cluster_1ghz,exceptions,4
pea_cluster_1ghz,hold_slack_ns,0.014499
pea_cluster_1ghz,period_ns,1
pea_cluster_1ghz,power_mw,61.5948
pea_cluster_1ghz,setup_slack_ns,0.060578
pea_cluster_1ghz,synth_cells,13968
pea_cluster_1ghz,timed_endpoints,12458
pea_cluster_1ghz,wire_length_um,154648
pea_cluster_1ghz_b0,bench_cycles,13051
pea_cluster_1ghz_b0,bench_ingress_beats_per_cycle,1
pea_cluster_1ghz_b0,bench_mac_per_pe_cycle,1
pea_cluster_1ghz_b0,cell_area_um2,2620.81
pea_cluster_1ghz_b0,cells_added_or_moved,16
pea_cluster_1ghz_b0,core_area_um2,9399.38
pea_cluster_1ghz_b0,die_area_um2,9399.38
pea_cluster_1ghz_b0,excepted_endpoints,0
pea_cluster_1ghz_b0,exceptions,4
pea_cluster_1ghz_b0,hold_slack_ns,0.014484
pea_cluster_1ghz_b0,period_ns,1
pea_cluster_1ghz_b0,power_mw,61.6009
pea_cluster_1ghz_b0,setup_slack_ns,0.063375
pea_cluster_1ghz_b0,synth_cells,14260
pea_cluster_1ghz_b0,timed_endpoints,12474
pea_cluster_1ghz_b0,wire_length_um,154888
pea_cluster_b0,bench_cycles,13051
pea_cluster_b0,bench_ingress_beats_per_cycle,1
pea_cluster_b0,bench_mac_per_pe_cycle,1
pea_cluster_b0,cell_area_um2,2646.52
pea_cluster_b0,cells_added_or_moved,12
pea_cluster_b0,core_area_um2,9399.38
pea_cluster_b0,die_area_um2,9399.38
pea_cluster_b0,excepted_endpoints,0
pea_cluster_b0,exceptions,4
pea_cluster_b0,hold_slack_ns,0.013706
pea_cluster_b0,period_ns,1.111
pea_cluster_b0,power_mw,55.5768
pea_cluster_b0,setup_slack_ns,0.065327
pea_cluster_b0,synth_cells,13784
pea_cluster_b0,timed_endpoints,12474
pea_cluster_b0,wire_length_um,154096
pea_top,bench_cycles,13051
pea_top,bench_ingress_beats_per_cycle,1
pea_top,bench_mac_per_pe_cycle,1
pea_top,cell_area_um2,7879.51
pea_top,core_area_um2,109948
pea_top,die_area_um2,109948
pea_top,excepted_endpoints,118
pea_top,exceptions,11
pea_top,hold_slack_ns,0.006511
pea_top,max_delays_ns,8.266
pea_top,period_ns,1.111
pea_top,power_mw,465.78
pea_top,setup_slack_ns,0.08752
pea_top,synth_cells,38621
pea_top,timed_endpoints,51648
pea_top,wire_length_um,534623
pea_top_1ghz,bench_cycles,13051
pea_top_1ghz,bench_ingress_beats_per_cycle,1
pea_top_1ghz,bench_mac_per_pe_cycle,1
pea_top_1ghz,cell_area_um2,8824.79
pea_top_1ghz,core_area_um2,109948
pea_top_1ghz,die_area_um2,109948
pea_top_1ghz,excepted_endpoints,118
pea_top_1ghz,exceptions,11
pea_top_1ghz,hold_slack_ns,0.004455
pea_top_1ghz,max_delays_ns,7.6
pea_top_1ghz,period_ns,1
pea_top_1ghz,power_mw,516.851
pea_top_1ghz,setup_slack_ns,0.029332
pea_top_1ghz,synth_cells,37788
pea_top_1ghz,timed_endpoints,51648
pea_top_1ghz,wire_length_um,547733
pea_top_1ghz_b0,bench_cycles,13051
pea_top_1ghz_b0,bench_ingress_beats_per_cycle,1
pea_top_1ghz_b0,bench_mac_per_pe_cycle,1
pea_top_1ghz_b0,cell_area_um2,8824.79
pea_top_1ghz_b0,core_area_um2,109948
pea_top_1ghz_b0,die_area_um2,109948
pea_top_1ghz_b0,excepted_endpoints,118
pea_top_1ghz_b0,exceptions,11
pea_top_1ghz_b0,hold_slack_ns,0.004455
pea_top_1ghz_b0,max_delays_ns,7.6
pea_top_1ghz_b0,period_ns,1
pea_top_1ghz_b0,power_mw,516.9
pea_top_1ghz_b0,setup_slack_ns,0.029332
pea_top_1ghz_b0,synth_cells,37788
pea_top_1ghz_b0,timed_endpoints,51648
pea_top_1ghz_b0,wire_length_um,547733
pea_top_b0,bench_cycles,13051
pea_top_b0,bench_ingress_beats_per_cycle,1
pea_top_b0,bench_mac_per_pe_cycle,1
pea_top_b0,cell_area_um2,7879.51
pea_top_b0,core_area_um2,109948
pea_top_b0,die_area_um2,109948
pea_top_b0,excepted_endpoints,118
pea_top_b0,exceptions,11
pea_top_b0,hold_slack_ns,0.006511
pea_top_b0,max_delays_ns,8.266
pea_top_b0,period_ns,1.111
pea_top_b0,power_mw,465.827
pea_top_b0,setup_slack_ns,0.08752
pea_top_b0,synth_cells,38621
pea_top_b0,timed_endpoints,51648
pea_top_b0,wire_length_um,534623
