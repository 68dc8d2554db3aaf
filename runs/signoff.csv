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
hn_wdb,synth_cells,43682
