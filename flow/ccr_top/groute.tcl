set ::SCAN_EN 0
source flow/common/open.tcl
source $::env(CROSSTALK_HOOK_TCL)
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
# Under the router's crosstalk terms, so that long and slow nets are cut and sharpened before
# they are routed. Those terms already hold what neighbours take from hold, so the hold margin
# is the smaller one kept for them, and narrowly met ends are not padded.
set ::env(HOLD_NARROW_PADDING) 0
set ::env(HOLD_SLACK_MARGIN) $::env(CROSSTALK_HOLD_MARGIN)
set ::env(HOLD_MODE_MARGIN) $::env(CROSSTALK_HOLD_MARGIN)
crosstalk_repair_begin
global_route -start_incremental
estimate_parasitics -global_routing
repair_electrical -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
source flow/common/hold_modes.tcl
crosstalk_repair_end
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
source flow/common/spare_protect.tcl
check_placement -verbose
source flow/common/check_supply.tcl

# REPORTS ON GLOBAL ROUTES
estimate_parasitics -global_routing
source flow/common/report_stage.tcl
source flow/ccr_top/report_clocks.tcl
source flow/common/save.tcl
