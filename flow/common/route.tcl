source flow/common/open.tcl
source flow/common/extract_wires.tcl
source $::env(CROSSTALK_HOOK_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/common/route_adjust.tcl
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Under the router's crosstalk terms, so that long and slow nets are cut and sharpened before
# they are routed. Those terms already hold what neighbours take from hold, so the hold margin
# is the smaller one kept for them.
set ::env(HOLD_SLACK_MARGIN) $::env(CROSSTALK_HOLD_MARGIN)
set ::env(HOLD_MODE_MARGIN) $::env(CROSSTALK_HOLD_MARGIN)
crosstalk_repair_begin
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
source flow/common/hold_modes.tcl
crosstalk_repair_end
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/report_stage.tcl
