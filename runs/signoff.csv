name,figure,value
ccr_quadrant,bench_dump_rd_cycles,2070
ccr_quadrant,bench_restart_cycles,176
ccr_quadrant,bench_updates_per_us,2140
ccr_quadrant,cell_area_um2,389122
ccr_quadrant,core_area_um2,1.44828e+06
ccr_quadrant,die_area_um2,1.46528e+06
ccr_quadrant,excepted_endpoints,0
ccr_quadrant,exceptions,4
ccr_quadrant,hold_slack_ns,0.042674
ccr_quadrant,period_ns,7.5
ccr_quadrant,power_mw,31.5166
ccr_quadrant,setup_slack_ns,1.02694
ccr_quadrant,synth_cells,16928
ccr_quadrant,timed_endpoints,20150
ccr_quadrant,wire_length_um,1.10997e+06
ccr_quadrant_150,bench_dump_rd_cycles,2068
ccr_quadrant_150,bench_restart_cycles,180
ccr_quadrant_150,bench_updates_per_us,2407
ccr_quadrant_150,cell_area_um2,389122
ccr_quadrant_150,core_area_um2,1.44828e+06
ccr_quadrant_150,die_area_um2,1.46528e+06
ccr_quadrant_150,excepted_endpoints,0
ccr_quadrant_150,exceptions,4
ccr_quadrant_150,hold_slack_ns,0.042674
ccr_quadrant_150,period_ns,6.667
ccr_quadrant_150,power_mw,35.4964
ccr_quadrant_150,setup_slack_ns,0.193937
ccr_quadrant_150,synth_cells,16928
ccr_quadrant_150,timed_endpoints,20150
ccr_quadrant_150,wire_length_um,1.10997e+06
ccr_top,bench_dump_rd_cycles,2070
ccr_top,bench_restart_cycles,176
ccr_top,bench_updates_per_us,2140
ccr_top,cell_area_um2,348111
ccr_top,core_area_um2,7.88416e+06
ccr_top,die_area_um2,8.15783e+06
ccr_top,excepted_endpoints,1068
ccr_top,exceptions,16
ccr_top,hold_slack_ns,0.080453
ccr_top,max_delays_ns,7.5
ccr_top,period_ns,7.5
ccr_top,power_mw,147.151
ccr_top,setup_slack_ns,1.31315
ccr_top,synth_cells,10856
ccr_top,timed_endpoints,17183
ccr_top,wire_length_um,1.86275e+06
ccr_top_150,bench_dump_rd_cycles,2068
ccr_top_150,bench_restart_cycles,180
ccr_top_150,bench_updates_per_us,2407
ccr_top_150,cell_area_um2,348111
ccr_top_150,core_area_um2,7.88416e+06
ccr_top_150,die_area_um2,8.15783e+06
ccr_top_150,excepted_endpoints,1068
ccr_top_150,exceptions,16
ccr_top_150,hold_slack_ns,0.080453
ccr_top_150,max_delays_ns,6.667
ccr_top_150,period_ns,6.667
ccr_top_150,power_mw,165.413
ccr_top_150,setup_slack_ns,0.896653
ccr_top_150,synth_cells,10856
ccr_top_150,timed_endpoints,17183
ccr_top_150,wire_length_um,1.86275e+06
ccr_top_2x2,bench_dump_rd_cycles,2070
ccr_top_2x2,bench_restart_cycles,176
ccr_top_2x2,bench_updates_per_us,2140
ccr_top_2x2,cell_area_um2,319846
ccr_top_2x2,core_area_um2,7.17295e+06
ccr_top_2x2,die_area_um2,7.36194e+06
ccr_top_2x2,excepted_endpoints,1068
ccr_top_2x2,exceptions,16
ccr_top_2x2,hold_slack_ns,0.075613
ccr_top_2x2,max_delays_ns,7.5
ccr_top_2x2,period_ns,7.5
ccr_top_2x2,power_mw,146.498
ccr_top_2x2,setup_slack_ns,1.21298
ccr_top_2x2,synth_cells,10856
ccr_top_2x2,timed_endpoints,17183
ccr_top_2x2,wire_length_um,1.46484e+06
ccr_top_2x2_150,bench_dump_rd_cycles,2068
ccr_top_2x2_150,bench_restart_cycles,180
ccr_top_2x2_150,bench_updates_per_us,2407
ccr_top_2x2_150,cell_area_um2,319846
ccr_top_2x2_150,core_area_um2,7.17295e+06
ccr_top_2x2_150,die_area_um2,7.36194e+06
ccr_top_2x2_150,excepted_endpoints,1068
ccr_top_2x2_150,exceptions,16
ccr_top_2x2_150,hold_slack_ns,0.075613
ccr_top_2x2_150,max_delays_ns,6.667
ccr_top_2x2_150,period_ns,6.667
ccr_top_2x2_150,power_mw,164.673
ccr_top_2x2_150,setup_slack_ns,0.785589
ccr_top_2x2_150,synth_cells,10856
ccr_top_2x2_150,timed_endpoints,17183
ccr_top_2x2_150,wire_length_um,1.46484e+06
