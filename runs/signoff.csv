name,figure,value
ccr_quadrant,bench_dump_rd_cycles,2069
ccr_quadrant,bench_restart_cycles,176
ccr_quadrant,bench_updates_per_us,2140
ccr_quadrant,cell_area_um2,379689
ccr_quadrant,core_area_um2,1.46545e+06
ccr_quadrant,die_area_um2,1.48252e+06
ccr_quadrant,excepted_endpoints,0
ccr_quadrant,exceptions,4
ccr_quadrant,hold_slack_ns,0.066087
ccr_quadrant,period_ns,7.5
ccr_quadrant,power_mw,31.0309
ccr_quadrant,setup_slack_ns,0.166642
ccr_quadrant,synth_cells,16944
ccr_quadrant,timed_endpoints,20138
ccr_quadrant,wire_length_um,1.07728e+06
