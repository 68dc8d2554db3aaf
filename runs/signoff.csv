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
hn_wdb,cell_area_um2,7730.61
hn_wdb,core_area_um2,18298.5
hn_wdb,die_area_um2,19502.2
hn_wdb,excepted_endpoints,6054
hn_wdb,exceptions,10
hn_wdb,hold_slack_ns,-0.001751
hn_wdb,max_delays_ns,6.5
hn_wdb,period_ns,1.111
hn_wdb,power_mw,96.6341
hn_wdb,setup_slack_ns,-0.006145
hn_wdb,synth_cells,42466
hn_wdb,timed_endpoints,38668
hn_wdb,wire_length_um,587393
hn_wdb_eco,bench_chain_gap,1
hn_wdb_eco,bench_dbid_latency,2
hn_wdb_eco,bench_egress_gbps,57.6
hn_wdb_eco,bench_ingress_gbps,57.6
hn_wdb_eco,bench_pick_gap,0
hn_wdb_eco,bench_random_dataid_lines_per_cycle,0.786
hn_wdb_eco,bench_request_rate,2
hn_wdb_eco,bench_window_from_ns,258.9
hn_wdb_eco,bench_window_to_ns,1369.9
hn_wdb_eco,cell_area_um2,7735.87
hn_wdb_eco,core_area_um2,18298.5
hn_wdb_eco,die_area_um2,19502.2
hn_wdb_eco,eco_cells_changed,50
hn_wdb_eco,excepted_endpoints,6060
hn_wdb_eco,exceptions,10
hn_wdb_eco,hold_slack_ns,0.009351
hn_wdb_eco,max_delays_ns,6.5
hn_wdb_eco,period_ns,1.111
hn_wdb_eco,power_mw,96.6446
hn_wdb_eco,setup_slack_ns,-0.006891
hn_wdb_eco,synth_cells,42171
hn_wdb_eco,timed_endpoints,38680
hn_wdb_eco,wire_length_um,587704
