name,figure,value
pea_cluster,bench_cycles,11553
pea_cluster,bench_ingress_beats_per_cycle,1
pea_cluster,bench_mac_per_pe_cycle,1
pea_cluster,cell_area_um2,2637.59
pea_cluster,core_area_um2,9399.38
pea_cluster,die_area_um2,9399.38
pea_cluster,excepted_endpoints,0
pea_cluster,exceptions,4
pea_cluster,hold_slack_ns,0.01447
pea_cluster,period_ns,1.111
pea_cluster,power_mw,55.6512
pea_cluster,setup_slack_ns,0.065587
pea_cluster,synth_cells,14006
pea_cluster,timed_endpoints,12458
pea_cluster,wire_length_um,153634
pea_cluster_b0,bench_cycles,11553
pea_cluster_b0,bench_ingress_beats_per_cycle,1
pea_cluster_b0,bench_mac_per_pe_cycle,1
pea_cluster_b0,cell_area_um2,2639.75
pea_cluster_b0,cells_added_or_moved,12
pea_cluster_b0,core_area_um2,9399.38
pea_cluster_b0,die_area_um2,9399.38
pea_cluster_b0,excepted_endpoints,0
pea_cluster_b0,exceptions,4
pea_cluster_b0,hold_slack_ns,0.013476
pea_cluster_b0,period_ns,1.111
pea_cluster_b0,power_mw,55.6571
pea_cluster_b0,setup_slack_ns,0.065739
pea_cluster_b0,synth_cells,13784
pea_cluster_b0,timed_endpoints,12474
pea_cluster_b0,wire_length_um,153825
pea_top,bench_cycles,11553
pea_top,bench_ingress_beats_per_cycle,1
pea_top,bench_mac_per_pe_cycle,1
pea_top,cell_area_um2,8952.06
pea_top,core_area_um2,115874
pea_top,die_area_um2,115874
pea_top,excepted_endpoints,74
pea_top,exceptions,10
pea_top,hold_slack_ns,0.010814
pea_top,max_delays_ns,8.266
pea_top,period_ns,1.111
pea_top,power_mw,466.356
pea_top,setup_slack_ns,0.043868
pea_top,synth_cells,37563
pea_top,timed_endpoints,51370
pea_top,wire_length_um,548668
