name,figure,value
lzd_lane,bench_sustained_bytes_per_cycle,31.148
lzd_lane,cell_area_um2,2753.77
lzd_lane,core_area_um2,7999.17
lzd_lane,die_area_um2,8403.91
lzd_lane,excepted_endpoints,0
lzd_lane,exceptions,2
lzd_lane,hold_slack_ns,0.009991
lzd_lane,period_ns,1
lzd_lane,power_mw,16.0484
lzd_lane,setup_slack_ns,0.03096
lzd_lane,synth_cells,14946
lzd_lane,timed_endpoints,17098
lzd_lane,wire_length_um,136164
lzd_tile,bench_sustained_bytes_per_cycle,31.148
lzd_tile,cell_area_um2,3181.33
lzd_tile,core_area_um2,140026
lzd_tile,die_area_um2,141648
lzd_tile,excepted_endpoints,340
lzd_tile,exceptions,14
lzd_tile,hold_slack_ns,0.010011
lzd_tile,max_delays_ns,1
lzd_tile,period_ns,1
lzd_tile,power_mw,147.337
lzd_tile,setup_slack_ns,0.057323
lzd_tile,synth_cells,15945
lzd_tile,timed_endpoints,27962
lzd_tile,wire_length_um,438216
lzd_transposer,bench_sustained_bytes_per_cycle,31.148
lzd_transposer,cell_area_um2,4617.65
lzd_transposer,core_area_um2,9095.12
lzd_transposer,die_area_um2,9520.16
lzd_transposer,excepted_endpoints,0
lzd_transposer,exceptions,2
lzd_transposer,hold_slack_ns,0.004676
lzd_transposer,period_ns,1
lzd_transposer,power_mw,4.34301
lzd_transposer,setup_slack_ns,0.052258
lzd_transposer,synth_cells,19397
lzd_transposer,timed_endpoints,33122
lzd_transposer,wire_length_um,278630
