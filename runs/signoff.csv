name,figure,value
nma_tile,bench_agg_four_keys_one_bank_rows_per_cycle,1.9912
nma_tile,bench_agg_hot_rows_per_cycle,1.9912
nma_tile,bench_agg_rows_per_cycle,1.9908
nma_tile,bench_agg_two_keys_one_bank_rows_per_cycle,1.9915
nma_tile,bench_compare_lanes,6
nma_tile,bench_scan_values_per_cycle,5.9899
nma_tile,bench_scan_wide_values_per_cycle,5.9905
nma_tile,cell_area_um2,10150.9
nma_tile,core_area_um2,23320.5
nma_tile,die_area_um2,23917.7
nma_tile,excepted_endpoints,2132
nma_tile,exceptions,18
nma_tile,hold_slack_ns,-0.004615
nma_tile,max_delays_ns,1.25
nma_tile,period_ns,1.25
nma_tile,power_mw,34.2413
nma_tile,setup_slack_ns,0.016407
nma_tile,synth_cells,67763
nma_tile,timed_endpoints,41632
nma_tile,wire_length_um,505089
