name,figure,value
ofe_part,bench_latency_cycles,272
ofe_part,bench_tile_interval_cycles,66.46
ofe_part,cell_area_um2,710133
ofe_part,core_area_um2,1.69923e+06
ofe_part,die_area_um2,1.73993e+06
ofe_part,excepted_endpoints,0
ofe_part,exceptions,2
ofe_part,hold_slack_ns,0.102677
ofe_part,period_ns,8.417
ofe_part,power_mw,42.9985
ofe_part,setup_slack_ns,0.315586
ofe_part,synth_cells,34896
ofe_part,timed_endpoints,26944
ofe_part,wire_length_um,2.2791e+06
