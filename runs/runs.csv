run,level,stage_reached,synth_cells,placed_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,record
q01,ccr_quadrant,placement,19139,772842,52.7,-0.264,-107.800,-0.283,670,not routed,ccr_quadrant_q01_south_pins.rst
q02,ccr_quadrant,placement,19123,769741,52.5,-0.264,-107.829,-0.259,60,not routed,ccr_quadrant_q01_south_pins.rst
q03,ccr_quadrant,power grid (failed),19123,,,,,,,,ccr_quadrant_q03_grid.rst
q04,ccr_quadrant,clock tree and hold repair (trial),19123,784991,53.6,0.64,0.000,0.10,,not routed,ccr_quadrant_q04_utilization.rst
q05,ccr_quadrant,placement,19123,771127,52.6,-0.264,-107.835,-0.259,114,not routed,ccr_quadrant_q05_sram_pins.rst
q06,ccr_quadrant,routed (Metal2 adjustment 0.65),19124,778587,53.1,0.31,0.000,0.04,76,0,ccr_quadrant_q06_route.rst
q07,ccr_quadrant,final with ECO (sign-off timing failed),19124,779037,53.2,0.31,0.000,-0.011,40,0,ccr_quadrant_q06_route.rst
q08,ccr_quadrant,final with ECO (setup failed),19124,783718,53.5,-0.25,-2.480,0.12,2,0,ccr_quadrant_q08_shift_hold.rst
q09,ccr_quadrant,final with ECO and whole sign-off (NEIGHBOR_PAIRS 10),19124,783348,53.5,0.07,0.000,0.07,1,0,ccr_quadrant_q08_shift_hold.rst
q10,ccr_quadrant,final with ECO and whole sign-off (NEIGHBOR_PAIRS 8),16948,764756,52.2,0.14,0.000,0.07,1,0,ccr_quadrant_signoff.rst
