set ::SCAN_EN 0
source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/ccr_top/route_adjust.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# ANTENNA CELLS
source flow/ccr_top/quadrant_antennas.tcl
detailed_placement
global_connect

# GLOBAL ROUTE
# Signals reach TopMetal1 at most. TopMetal2 carries only the supply.
global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
source flow/common/hold_modes.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# ANTENNA REPAIR
# The trunk is released first, because the router cures no antenna on a net under dont_touch.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
source flow/common/check_supply.tcl

# REPORTS ON GLOBAL ROUTES
estimate_parasitics -global_routing
source flow/common/report_stage.tcl
source flow/ccr_top/report_clocks.tcl
source flow/common/save.tcl
