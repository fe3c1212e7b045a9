name,figure,value
ccr_quadrant,bench_dump_rd_cycles,2069
ccr_quadrant,bench_restart_cycles,176
ccr_quadrant,bench_updates_per_us,2140
ccr_quadrant,cell_area_um2,369481
ccr_quadrant,core_area_um2,1.44828e+06
ccr_quadrant,die_area_um2,1.46528e+06
ccr_quadrant,excepted_endpoints,0
ccr_quadrant,exceptions,4
ccr_quadrant,hold_slack_ns,0.047905
ccr_quadrant,period_ns,7.5
ccr_quadrant,power_mw,30.9541
ccr_quadrant,setup_slack_ns,0.798586
ccr_quadrant,synth_cells,16944
ccr_quadrant,timed_endpoints,20138
ccr_quadrant,wire_length_um,1.05444e+06
ccr_top,bench_dump_rd_cycles,2069
ccr_top,bench_restart_cycles,176
ccr_top,bench_updates_per_us,2140
ccr_top,cell_area_um2,295183
ccr_top,core_area_um2,7.88416e+06
ccr_top,die_area_um2,8.15783e+06
ccr_top,excepted_endpoints,1068
ccr_top,exceptions,16
ccr_top,hold_slack_ns,0.109504
ccr_top,max_delays_ns,7.5
ccr_top,period_ns,7.5
ccr_top,power_mw,144.296
ccr_top,setup_slack_ns,0.498783
ccr_top,synth_cells,10580
ccr_top,timed_endpoints,17103
ccr_top,wire_length_um,1.86856e+06
