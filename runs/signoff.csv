name,figure,value
pea_cluster,bench_cycles,11553
pea_cluster,bench_ingress_beats_per_cycle,1
pea_cluster,bench_mac_per_pe_cycle,1
pea_cluster,cell_area_um2,2644.36
pea_cluster,core_area_um2,9399.38
pea_cluster,die_area_um2,9399.38
pea_cluster,excepted_endpoints,0
pea_cluster,exceptions,4
pea_cluster,hold_slack_ns,0.014477
pea_cluster,period_ns,1.111
pea_cluster,power_mw,55.6431
pea_cluster,setup_slack_ns,0.064932
pea_cluster,synth_cells,14006
pea_cluster,timed_endpoints,12458
pea_cluster,wire_length_um,153903
pea_cluster_1ghz,bench_cycles,11553
pea_cluster_1ghz,bench_ingress_beats_per_cycle,1
pea_cluster_1ghz,bench_mac_per_pe_cycle,1
pea_cluster_1ghz,cell_area_um2,2618.36
pea_cluster_1ghz,core_area_um2,9399.38
pea_cluster_1ghz,die_area_um2,9399.38
pea_cluster_1ghz,excepted_endpoints,0
pea_cluster_1ghz,exceptions,4
pea_cluster_1ghz,hold_slack_ns,0.014499
pea_cluster_1ghz,period_ns,1
pea_cluster_1ghz,power_mw,61.6761
pea_cluster_1ghz,setup_slack_ns,0.060578
pea_cluster_1ghz,synth_cells,13968
pea_cluster_1ghz,timed_endpoints,12458
pea_cluster_1ghz,wire_length_um,154648
pea_cluster_1ghz_b0,bench_cycles,11553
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
pea_cluster_1ghz_b0,power_mw,61.6822
pea_cluster_1ghz_b0,setup_slack_ns,0.063375
pea_cluster_1ghz_b0,synth_cells,14260
pea_cluster_1ghz_b0,timed_endpoints,12474
pea_cluster_1ghz_b0,wire_length_um,154888
pea_cluster_b0,bench_cycles,11553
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
pea_cluster_b0,power_mw,55.649
pea_cluster_b0,setup_slack_ns,0.065327
pea_cluster_b0,synth_cells,13784
pea_cluster_b0,timed_endpoints,12474
pea_cluster_b0,wire_length_um,154096
pea_top,bench_cycles,11553
pea_top,bench_ingress_beats_per_cycle,1
pea_top,bench_mac_per_pe_cycle,1
pea_top,cell_area_um2,7750.42
pea_top,core_area_um2,109948
pea_top,die_area_um2,109948
pea_top,excepted_endpoints,74
pea_top,exceptions,10
pea_top,hold_slack_ns,0.010115
pea_top,max_delays_ns,8.266
pea_top,period_ns,1.111
pea_top,power_mw,466.374
pea_top,setup_slack_ns,0.087584
pea_top,synth_cells,38647
pea_top,timed_endpoints,51370
pea_top,wire_length_um,542855
pea_top_1ghz,bench_cycles,11553
pea_top_1ghz,bench_ingress_beats_per_cycle,1
pea_top_1ghz,bench_mac_per_pe_cycle,1
pea_top_1ghz,cell_area_um2,8718.9
pea_top_1ghz,core_area_um2,109948
pea_top_1ghz,die_area_um2,109948
pea_top_1ghz,excepted_endpoints,74
pea_top_1ghz,exceptions,10
pea_top_1ghz,hold_slack_ns,0.01022
pea_top_1ghz,max_delays_ns,7.6
pea_top_1ghz,period_ns,1
pea_top_1ghz,power_mw,517.778
pea_top_1ghz,setup_slack_ns,0.018917
pea_top_1ghz,synth_cells,38002
pea_top_1ghz,timed_endpoints,51370
pea_top_1ghz,wire_length_um,538161
pea_top_1ghz_b0,bench_cycles,11553
pea_top_1ghz_b0,bench_ingress_beats_per_cycle,1
pea_top_1ghz_b0,bench_mac_per_pe_cycle,1
pea_top_1ghz_b0,cell_area_um2,8718.9
pea_top_1ghz_b0,core_area_um2,109948
pea_top_1ghz_b0,die_area_um2,109948
pea_top_1ghz_b0,excepted_endpoints,74
pea_top_1ghz_b0,exceptions,10
pea_top_1ghz_b0,hold_slack_ns,0.01022
pea_top_1ghz_b0,max_delays_ns,7.6
pea_top_1ghz_b0,period_ns,1
pea_top_1ghz_b0,power_mw,517.826
pea_top_1ghz_b0,setup_slack_ns,0.018917
pea_top_1ghz_b0,synth_cells,38002
pea_top_1ghz_b0,timed_endpoints,51370
pea_top_1ghz_b0,wire_length_um,538161
pea_top_b0,bench_cycles,11553
pea_top_b0,bench_ingress_beats_per_cycle,1
pea_top_b0,bench_mac_per_pe_cycle,1
pea_top_b0,cell_area_um2,7750.42
pea_top_b0,core_area_um2,109948
pea_top_b0,die_area_um2,109948
pea_top_b0,excepted_endpoints,74
pea_top_b0,exceptions,10
pea_top_b0,hold_slack_ns,0.010115
pea_top_b0,max_delays_ns,8.266
pea_top_b0,period_ns,1.111
pea_top_b0,power_mw,466.422
pea_top_b0,setup_slack_ns,0.087584
pea_top_b0,synth_cells,38647
pea_top_b0,timed_endpoints,51370
pea_top_b0,wire_length_um,542855
