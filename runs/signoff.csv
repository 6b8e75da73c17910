name,figure,value
pea_cluster,bench_cycles,11553
pea_cluster,bench_ingress_beats_per_cycle,1
pea_cluster,bench_mac_per_pe_cycle,1
pea_cluster,cell_area_um2,2645.42
pea_cluster,core_area_um2,9823.13
pea_cluster,die_area_um2,9823.13
pea_cluster,excepted_endpoints,0
pea_cluster,exceptions,4
pea_cluster,hold_slack_ns,0.014289
pea_cluster,period_ns,1.111
pea_cluster,power_mw,55.5563
pea_cluster,setup_slack_ns,0.076418
pea_cluster,synth_cells,14006
pea_cluster,timed_endpoints,12458
pea_cluster,wire_length_um,154150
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
