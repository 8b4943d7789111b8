name,figure,value
tess,bench_busy_end_ns,9265.89
tess,bench_busy_start_ns,5394.46
tess,bench_cycles_per_patch,8
tess,bench_lane_grant_pct,95.01
tess,bench_virus_end_ns,5393.55
tess,bench_virus_start_ns,144.985
tess,cell_area_um2,11639.4
tess,core_area_um2,104318
tess,die_area_um2,104318
tess,excepted_endpoints,627
tess,exceptions,14
tess,hold_slack_ns,0.000559
tess,max_delays_ns,10.909
tess,period_ns,0.909
tess,power_mw,186.634
tess,setup_slack_ns,0.01443
tess,synth_cells,63907
tess,timed_endpoints,78989
tess,wire_length_um,1.08405e+06
tess_tile,bench_busy_end_ns,9265.89
tess_tile,bench_busy_start_ns,5394.46
tess_tile,bench_cycles_per_patch,8
tess_tile,bench_lane_grant_pct,95.01
tess_tile,bench_virus_end_ns,5393.55
tess_tile,bench_virus_start_ns,144.985
tess_tile,cell_area_um2,3467.07
tess_tile,core_area_um2,7709.9
tess_tile,die_area_um2,7904.81
tess_tile,excepted_endpoints,0
tess_tile,exceptions,1
tess_tile,hold_slack_ns,0.009215
tess_tile,period_ns,0.909
tess_tile,power_mw,11.1992
tess_tile,setup_slack_ns,0.025625
tess_tile,synth_cells,23047
tess_tile,timed_endpoints,19445
tess_tile,wire_length_um,95816.8
