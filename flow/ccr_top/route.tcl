set ::SCAN_EN 0
source flow/common/open.tcl
source flow/common/extract_wires.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/ccr_top/route_adjust.tcl
set reports $::env(REPORTS_DIR)

# GUIDES
# The database keeps no guides, so the global route of the last stage is made again on the
# same cells and settings.
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

# FILL
# Fill cells alone, because IHP's decap cells break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/common/check_supply.tcl

# The database and DEF are written before extraction, which drops the router's patches.
source flow/common/save.tcl

# REPORTS ON EXTRACTED WIRES
extract_wires $::env(STAGE_OUT).spef
source flow/ccr_top/scenes.tcl
read_wires $::env(STAGE_OUT).spef
source flow/common/report_stage.tcl
source flow/ccr_top/report_clocks.tcl
