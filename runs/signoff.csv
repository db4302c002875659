name,figure,value
gb_cluster,bench_evaluation_cycles,31405
gb_cluster,bench_pairs_per_cycle,0.8838
gb_cluster,cell_area_um2,10223.2
gb_cluster,core_area_um2,124727
gb_cluster,die_area_um2,124727
gb_cluster,excepted_endpoints,372
gb_cluster,exceptions,19
gb_cluster,hold_slack_ns,0.009391
gb_cluster,max_delays_ns,22.548
gb_cluster,period_ns,0.937
gb_cluster,power_mw,370.864
gb_cluster,setup_slack_ns,0.025854
gb_cluster,synth_cells,38822
gb_cluster,timed_endpoints,50392
gb_cluster,wire_length_um,1.01864e+06
gb_cluster_revb,bench_evaluation_cycles,33911
gb_cluster_revb,bench_pairs_per_cycle,0.8097
gb_cluster_revb,cell_area_um2,10223.2
gb_cluster_revb,core_area_um2,124727
gb_cluster_revb,die_area_um2,124727
gb_cluster_revb,excepted_endpoints,372
gb_cluster_revb,exceptions,19
gb_cluster_revb,hold_slack_ns,0.009391
gb_cluster_revb,max_delays_ns,22.548
gb_cluster_revb,period_ns,0.937
gb_cluster_revb,power_mw,366.921
gb_cluster_revb,setup_slack_ns,0.025854
gb_cluster_revb,synth_cells,38822
gb_cluster_revb,timed_endpoints,50392
gb_cluster_revb,wire_length_um,1.01864e+06
gb_cluster_revc,bench_evaluation_cycles,33911
gb_cluster_revc,bench_pairs_per_cycle,0.8097
gb_cluster_revc,cell_area_um2,10223.2
gb_cluster_revc,core_area_um2,124727
gb_cluster_revc,die_area_um2,124727
gb_cluster_revc,excepted_endpoints,372
gb_cluster_revc,exceptions,19
gb_cluster_revc,hold_slack_ns,0.009391
gb_cluster_revc,max_delays_ns,22.548
gb_cluster_revc,period_ns,0.937
gb_cluster_revc,power_mw,366.932
gb_cluster_revc,setup_slack_ns,0.025963
gb_cluster_revc,synth_cells,38822
gb_cluster_revc,timed_endpoints,50392
gb_cluster_revc,wire_length_um,1.01926e+06
gb_cluster_revd,bench_evaluation_cycles,33911
gb_cluster_revd,bench_pairs_per_cycle,0.8097
gb_cluster_revd,cell_area_um2,10531.4
gb_cluster_revd,core_area_um2,124727
gb_cluster_revd,die_area_um2,124727
gb_cluster_revd,excepted_endpoints,372
gb_cluster_revd,exceptions,19
gb_cluster_revd,hold_slack_ns,0.01064
gb_cluster_revd,max_delays_ns,22.548
gb_cluster_revd,period_ns,0.937
gb_cluster_revd,power_mw,243.319
gb_cluster_revd,setup_slack_ns,0.029707
gb_cluster_revd,synth_cells,39315
gb_cluster_revd,timed_endpoints,50466
gb_cluster_revd,wire_length_um,1.02449e+06
gb_tile,bench_evaluation_cycles,31405
gb_tile,bench_pairs_per_cycle,0.8838
gb_tile,cell_area_um2,9703.89
gb_tile,core_area_um2,19838
gb_tile,die_area_um2,20451.5
gb_tile,excepted_endpoints,0
gb_tile,exceptions,2
gb_tile,hold_slack_ns,0.004911
gb_tile,period_ns,0.937
gb_tile,power_mw,48.7761
gb_tile,setup_slack_ns,0.003615
gb_tile,synth_cells,52201
gb_tile,timed_endpoints,39166
gb_tile,wire_length_um,341258
gb_tile_revb,bench_evaluation_cycles,33911
gb_tile_revb,bench_pairs_per_cycle,0.8097
gb_tile_revb,cell_area_um2,9703.89
gb_tile_revb,core_area_um2,19838
gb_tile_revb,die_area_um2,20451.5
gb_tile_revb,excepted_endpoints,0
gb_tile_revb,exceptions,2
gb_tile_revb,hold_slack_ns,0.004992
gb_tile_revb,period_ns,0.937
gb_tile_revb,power_mw,48.024
gb_tile_revb,setup_slack_ns,0.001895
gb_tile_revb,synth_cells,52084
gb_tile_revb,timed_endpoints,39178
gb_tile_revb,wire_length_um,341906
gb_tile_revd,bench_evaluation_cycles,33911
gb_tile_revd,bench_pairs_per_cycle,0.8097
gb_tile_revd,cell_area_um2,9715.14
gb_tile_revd,core_area_um2,19838
gb_tile_revd,die_area_um2,20451.5
gb_tile_revd,excepted_endpoints,0
gb_tile_revd,exceptions,2
gb_tile_revd,hold_slack_ns,0.001897
gb_tile_revd,period_ns,0.937
gb_tile_revd,power_mw,35.4566
gb_tile_revd,setup_slack_ns,0.010714
gb_tile_revd,synth_cells,52627
gb_tile_revd,timed_endpoints,39286
gb_tile_revd,wire_length_um,348903
