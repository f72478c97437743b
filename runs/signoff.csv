name,figure,value
ofe_part,bench_latency_cycles,272
ofe_part,bench_tile_interval_cycles,66.46
ofe_part,cell_area_um2,722966
ofe_part,core_area_um2,1.75343e+06
ofe_part,die_area_um2,1.79479e+06
ofe_part,die_aspect,1.4936
ofe_part,excepted_endpoints,0
ofe_part,exceptions,2
ofe_part,hold_slack_ns,0.08442
ofe_part,period_ns,8.417
ofe_part,power_mw,43.5137
ofe_part,setup_slack_ns,0.180534
ofe_part,synth_cells,34896
ofe_part,timed_endpoints,26944
ofe_part,wire_length_um,2.31533e+06
ofe_top,bench_latency_cycles,272
ofe_top,bench_tile_interval_cycles,66.46
ofe_top,cell_area_um2,489217
ofe_top,core_area_um2,1.64795e+07
ofe_top,die_area_um2,1.66066e+07
ofe_top,die_aspect,1.59735
ofe_top,excepted_endpoints,326
ofe_top,exceptions,11
ofe_top,hold_slack_ns,0.089264
ofe_top,max_delays_ns,8.417
ofe_top,period_ns,8.417
ofe_top,power_mw,197.443
ofe_top,setup_slack_ns,0.021968
ofe_top,synth_cells,6981
ofe_top,timed_endpoints,19747
ofe_top,wire_length_um,5.91255e+06
