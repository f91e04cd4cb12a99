name,figure,value
lzd_lane,bench_sustained_bytes_per_cycle,31.148
lzd_lane,cell_area_um2,2759.83
lzd_lane,core_area_um2,7999.17
lzd_lane,die_area_um2,8403.91
lzd_lane,excepted_endpoints,0
lzd_lane,exceptions,2
lzd_lane,hold_slack_ns,0.004658
lzd_lane,period_ns,1
lzd_lane,power_mw,16.0849
lzd_lane,setup_slack_ns,0.031269
lzd_lane,synth_cells,14946
lzd_lane,timed_endpoints,17128
lzd_lane,wire_length_um,139426
lzd_tile,bench_sustained_bytes_per_cycle,31.148
lzd_tile,cell_area_um2,3192.58
lzd_tile,core_area_um2,140026
lzd_tile,die_area_um2,141648
lzd_tile,excepted_endpoints,356
lzd_tile,exceptions,14
lzd_tile,hold_slack_ns,0.003469
lzd_tile,max_delays_ns,1
lzd_tile,period_ns,1
lzd_tile,power_mw,147.38
lzd_tile,setup_slack_ns,0.056281
lzd_tile,synth_cells,16005
lzd_tile,timed_endpoints,28074
lzd_tile,wire_length_um,437258
lzd_tile_eco,bench_sustained_bytes_per_cycle,31.148
lzd_tile_eco,cell_area_um2,3231.61
lzd_tile_eco,core_area_um2,140026
lzd_tile_eco,die_area_um2,141648
lzd_tile_eco,excepted_endpoints,356
lzd_tile_eco,exceptions,14
lzd_tile_eco,hold_slack_ns,0.009482
lzd_tile_eco,max_delays_ns,1
lzd_tile_eco,period_ns,1
lzd_tile_eco,power_mw,147.804
lzd_tile_eco,setup_slack_ns,0.06114
lzd_tile_eco,synth_cells,16005
lzd_tile_eco,timed_endpoints,28072
lzd_tile_eco,wire_length_um,429930
lzd_transposer,bench_sustained_bytes_per_cycle,31.148
lzd_transposer,cell_area_um2,4633.95
lzd_transposer,core_area_um2,9095.12
lzd_transposer,die_area_um2,9520.16
lzd_transposer,excepted_endpoints,0
lzd_transposer,exceptions,2
lzd_transposer,hold_slack_ns,0.008794
lzd_transposer,period_ns,1
lzd_transposer,power_mw,4.43261
lzd_transposer,setup_slack_ns,0.048318
lzd_transposer,synth_cells,19397
lzd_transposer,timed_endpoints,33154
lzd_transposer,wire_length_um,279829
