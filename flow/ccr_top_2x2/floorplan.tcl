source flow/common/open.tcl
source $::env(FLOORPLAN_PLAN)

# ROUTER SETTINGS
# Crosstalk cures (NOISE_CURES) and other settings that only the router has
source $::env(FLOORPLAN_HOOK_TCL)

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/common/tracks.tcl

# SYNTHESIS BUFFERS
# They go before the root gates are traced from the quadrant clock pins, and repair buffers
# the nets again once the cells have places.
remove_buffers

# MACROS AND ROOT GATES
source flow/ccr_top_2x2/macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source $::env(PIN_PLACE_TCL)

# TIE CELLS
repair_tie_fanout -separation $::env(TIE_SEPARATION)

report_design_area
source flow/common/save.tcl
