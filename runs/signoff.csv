name,figure,value
hn_wdb,bench_chain_gap,1
hn_wdb,bench_dbid_latency,2
hn_wdb,bench_egress_gbps,57.6
hn_wdb,bench_ingress_gbps,57.6
hn_wdb,bench_pick_gap,0
hn_wdb,bench_random_dataid_lines_per_cycle,0.786
hn_wdb,bench_request_rate,2
hn_wdb,bench_window_from_ns,258.9
hn_wdb,bench_window_to_ns,1369.9
hn_wdb,cell_area_um2,7828.42
hn_wdb,core_area_um2,18298.5
hn_wdb,die_area_um2,19502.2
hn_wdb,excepted_endpoints,28
hn_wdb,exceptions,9
hn_wdb,hold_slack_ns,0.008796
hn_wdb,max_delays_ns,2.689
hn_wdb,period_ns,1.111
hn_wdb,power_mw,97.7321
hn_wdb,setup_slack_ns,0.010529
hn_wdb,synth_cells,42301
hn_wdb,timed_endpoints,38676
hn_wdb,wire_length_um,560793
hn_wdb_1g,bench_chain_gap,1
hn_wdb_1g,bench_dbid_latency,2
hn_wdb_1g,bench_egress_gbps,64
hn_wdb_1g,bench_ingress_gbps,64
hn_wdb_1g,bench_pick_gap,0
hn_wdb_1g,bench_random_dataid_lines_per_cycle,0.786
hn_wdb_1g,bench_request_rate,2
hn_wdb_1g,bench_window_from_ns,233
hn_wdb_1g,bench_window_to_ns,1233
hn_wdb_1g,cell_area_um2,7937.07
hn_wdb_1g,core_area_um2,18298.5
hn_wdb_1g,die_area_um2,19502.2
hn_wdb_1g,excepted_endpoints,28
hn_wdb_1g,exceptions,9
hn_wdb_1g,hold_slack_ns,0.007027
hn_wdb_1g,max_delays_ns,2.467
hn_wdb_1g,period_ns,1
hn_wdb_1g,power_mw,108.779
hn_wdb_1g,setup_slack_ns,0.010056
hn_wdb_1g,synth_cells,42301
hn_wdb_1g,timed_endpoints,38676
hn_wdb_1g,wire_length_um,595948
hn_wdb_1g_eco,bench_chain_gap,1
hn_wdb_1g_eco,bench_dbid_latency,2
hn_wdb_1g_eco,bench_egress_gbps,64
hn_wdb_1g_eco,bench_ingress_gbps,64
hn_wdb_1g_eco,bench_pick_gap,0
hn_wdb_1g_eco,bench_random_dataid_lines_per_cycle,0.786
hn_wdb_1g_eco,bench_request_rate,2
hn_wdb_1g_eco,bench_window_from_ns,233
hn_wdb_1g_eco,bench_window_to_ns,1233
hn_wdb_1g_eco,cell_area_um2,7941.39
hn_wdb_1g_eco,core_area_um2,18298.5
hn_wdb_1g_eco,die_area_um2,19502.2
hn_wdb_1g_eco,eco_cells_changed,46
hn_wdb_1g_eco,excepted_endpoints,28
hn_wdb_1g_eco,exceptions,9
hn_wdb_1g_eco,hold_slack_ns,0.00925
hn_wdb_1g_eco,max_delays_ns,2.467
hn_wdb_1g_eco,period_ns,1
hn_wdb_1g_eco,power_mw,108.779
hn_wdb_1g_eco,setup_slack_ns,0.009016
hn_wdb_1g_eco,synth_cells,42587
hn_wdb_1g_eco,timed_endpoints,38688
hn_wdb_1g_eco,wire_length_um,596294
hn_wdb_eco,bench_chain_gap,1
hn_wdb_eco,bench_dbid_latency,2
hn_wdb_eco,bench_egress_gbps,57.6
hn_wdb_eco,bench_ingress_gbps,57.6
hn_wdb_eco,bench_pick_gap,0
hn_wdb_eco,bench_random_dataid_lines_per_cycle,0.786
hn_wdb_eco,bench_request_rate,2
hn_wdb_eco,bench_window_from_ns,258.9
hn_wdb_eco,bench_window_to_ns,1369.9
hn_wdb_eco,cell_area_um2,7833.45
hn_wdb_eco,core_area_um2,18298.5
hn_wdb_eco,die_area_um2,19502.2
hn_wdb_eco,eco_cells_changed,53
hn_wdb_eco,excepted_endpoints,28
hn_wdb_eco,exceptions,9
hn_wdb_eco,hold_slack_ns,0.008815
hn_wdb_eco,max_delays_ns,2.689
hn_wdb_eco,period_ns,1.111
hn_wdb_eco,power_mw,97.7367
hn_wdb_eco,setup_slack_ns,0.013049
hn_wdb_eco,synth_cells,42587
hn_wdb_eco,timed_endpoints,38688
hn_wdb_eco,wire_length_um,561215
hn_wdb_metal_eco,bench_chain_gap,1
hn_wdb_metal_eco,bench_dbid_latency,2
hn_wdb_metal_eco,bench_egress_gbps,57.6
hn_wdb_metal_eco,bench_ingress_gbps,57.6
hn_wdb_metal_eco,bench_pick_gap,0
hn_wdb_metal_eco,bench_random_dataid_lines_per_cycle,0.786
hn_wdb_metal_eco,bench_request_rate,2
hn_wdb_metal_eco,bench_window_from_ns,258.9
hn_wdb_metal_eco,bench_window_to_ns,1369.9
hn_wdb_metal_eco,cell_area_um2,7828.42
hn_wdb_metal_eco,core_area_um2,18298.5
hn_wdb_metal_eco,die_area_um2,19502.2
hn_wdb_metal_eco,excepted_endpoints,28
hn_wdb_metal_eco,exceptions,9
hn_wdb_metal_eco,hold_slack_ns,-0.003144
hn_wdb_metal_eco,max_delays_ns,2.689
hn_wdb_metal_eco,metal_cells_added,0
hn_wdb_metal_eco,metal_cells_moved,0
hn_wdb_metal_eco,metal_cells_resized,0
hn_wdb_metal_eco,period_ns,1.111
hn_wdb_metal_eco,power_mw,97.7503
hn_wdb_metal_eco,setup_slack_ns,0.011131
hn_wdb_metal_eco,synth_cells,42587
hn_wdb_metal_eco,timed_endpoints,38688
hn_wdb_metal_eco,wire_length_um,565478
