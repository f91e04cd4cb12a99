name,figure,value
lzd_lane,bench_sustained_bytes_per_cycle,31.133
lzd_lane,cell_area_um2,2764.35
lzd_lane,core_area_um2,7999.17
lzd_lane,die_area_um2,8403.91
lzd_lane,excepted_endpoints,0
lzd_lane,exceptions,2
lzd_lane,hold_slack_ns,0.006815
lzd_lane,period_ns,0.909
lzd_lane,power_mw,16.8053
lzd_lane,setup_slack_ns,0.030166
lzd_lane,synth_cells,14824
lzd_lane,timed_endpoints,17124
lzd_lane,wire_length_um,142585
lzd_tile,bench_sustained_bytes_per_cycle,31.133
lzd_tile,cell_area_um2,3215.34
lzd_tile,core_area_um2,140026
lzd_tile,die_area_um2,141648
lzd_tile,excepted_endpoints,356
lzd_tile,exceptions,14
lzd_tile,hold_slack_ns,0.009798
lzd_tile,max_delays_ns,0.909
lzd_tile,period_ns,0.909
lzd_tile,power_mw,154.212
lzd_tile,setup_slack_ns,0.017334
lzd_tile,synth_cells,15954
lzd_tile,timed_endpoints,28108
lzd_tile,wire_length_um,437076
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
lzd_transposer,bench_sustained_bytes_per_cycle,31.133
lzd_transposer,cell_area_um2,4673.08
lzd_transposer,core_area_um2,9095.12
lzd_transposer,die_area_um2,9520.16
lzd_transposer,excepted_endpoints,0
lzd_transposer,exceptions,2
lzd_transposer,hold_slack_ns,0.00161
lzd_transposer,period_ns,0.909
lzd_transposer,power_mw,5.40909
lzd_transposer,setup_slack_ns,0.021897
lzd_transposer,synth_cells,19620
lzd_transposer,timed_endpoints,33104
lzd_transposer,wire_length_um,283468
