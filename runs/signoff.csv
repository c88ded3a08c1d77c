name,figure,value
nma_tile,bench_agg_four_keys_one_bank_rows_per_cycle,1.9912
nma_tile,bench_agg_hot_rows_per_cycle,1.9912
nma_tile,bench_agg_rows_per_cycle,1.9908
nma_tile,bench_agg_two_keys_one_bank_rows_per_cycle,1.9915
nma_tile,bench_compare_lanes,6
nma_tile,bench_scan_values_per_cycle,5.9899
nma_tile,bench_scan_wide_values_per_cycle,5.9905
nma_tile,cell_area_um2,10019.3
nma_tile,core_area_um2,23320.5
nma_tile,die_area_um2,23917.7
nma_tile,excepted_endpoints,2136
nma_tile,exceptions,18
nma_tile,hold_slack_ns,-0.010478
nma_tile,max_delays_ns,1.25
nma_tile,period_ns,1.25
nma_tile,power_mw,34.6573
nma_tile,setup_slack_ns,0.020442
nma_tile,synth_cells,67685
nma_tile,timed_endpoints,41642
nma_tile,wire_length_um,529915
nma_top,bench_agg_four_keys_one_bank_rows_per_cycle,1.9912
nma_top,bench_agg_hot_rows_per_cycle,1.9912
nma_top,bench_agg_rows_per_cycle,1.9908
nma_top,bench_agg_two_keys_one_bank_rows_per_cycle,1.9915
nma_top,bench_compare_lanes,6
nma_top,bench_scan_values_per_cycle,5.9899
nma_top,bench_scan_wide_values_per_cycle,5.9905
nma_top,cell_area_um2,7016.55
nma_top,core_area_um2,132119
nma_top,die_area_um2,133750
nma_top,excepted_endpoints,565
nma_top,exceptions,20
nma_top,hold_slack_ns,-9.6e-05
nma_top,max_delays_ns,15.25
nma_top,period_ns,1.25
nma_top,power_mw,148.743
nma_top,scan_values_per_lane_cycle,0.998317
nma_top,setup_slack_ns,0.035184
nma_top,synth_cells,28072
nma_top,timed_endpoints,42846
nma_top,wire_length_um,832321
