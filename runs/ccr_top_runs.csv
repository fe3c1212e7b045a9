run,level,stage_reached,synth_cells,placed_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,record
t01,ccr_top,placement (interim quadrant abstract),10579,6380051,83.6,-2.298,-683.631,-2.596,23332,not routed,ccr_top_t01_south_strip.rst
t02,ccr_top,placement (interim quadrant abstract),10579,6379997,83.6,-2.300,-683.909,-2.596,7667,not routed,ccr_top_t01_south_strip.rst
t03,ccr_top,placement (interim quadrant abstract),10579,6377041,80.9,-2.068,-683.609,-2.593,879,not routed,ccr_top_t01_south_strip.rst
