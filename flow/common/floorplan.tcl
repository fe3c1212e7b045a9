source flow/common/open.tcl
source $::env(FLOORPLAN_PLAN)

# ROUTER SETTINGS
# Crosstalk cures (NOISE_CURES) and other settings that only the router has
source $::env(FLOORPLAN_HOOK_TCL)

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source flow/common/tracks.tcl

# MACROS
source $::env(MACRO_PLACE_TCL)
# The gaps beside and between the SRAMs carry the north-south wiring and get no rows.
cut_rows -halo_width_x $sram_gap_clear -halo_width_y $sram_halo

# PINS
source $::env(PIN_PLACE_TCL)

# BUFFERS AND TIE CELLS
# Synthesis buffers are taken out, so that repair buffers nets once the cells have places.
remove_buffers
# Every tied input gets a tie cell of its own, so that global placement puts each beside its
# pin; place then shares them (tie_share.tcl).
repair_tie_fanout -separation $::env(TIE_SEPARATION)

report_design_area
source flow/common/save.tcl
