name,figure,value
ofe_part,bench_latency_cycles,272
ofe_part,bench_tile_interval_cycles,66.46
ofe_part,cell_area_um2,710136
ofe_part,core_area_um2,1.69923e+06
ofe_part,die_area_um2,1.73993e+06
ofe_part,excepted_endpoints,0
ofe_part,exceptions,2
ofe_part,hold_slack_ns,0.102676
ofe_part,period_ns,8.417
ofe_part,power_mw,42.9981
ofe_part,setup_slack_ns,0.315617
ofe_part,synth_cells,34896
ofe_part,timed_endpoints,26944
ofe_part,wire_length_um,2.27902e+06
