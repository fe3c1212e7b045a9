source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/ccr_top/route_adjust.tcl
set reports $::env(REPORTS_DIR)

# TIE CELLS
if {[info exists ::env(TIE_MAX_FANOUT)]} {
  source flow/common/tie_share.tcl
}

# SPARE CELLS
source flow/common/spares.tcl
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/check_setup_spares.rpt

# PORT BUFFERS
# Every port that switches gets a buffer of its own, the events into the quadrants too. At the
# fast corner the event budget counts from that corner's short tree, so the smallest buffer
# already costs the margin.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# ELECTRICAL REPAIR
# scan_mode is held by case analysis in both modes, but it still runs from the south edge to
# the root gates in the north band and to every quadrant, so its nets are buffered too.
estimate_parasitics -placement
repair_electrical -case_ports -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
report_net -connections $::env(SCAN_ENABLE_PORT) > $reports/scan_enable.rpt

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source flow/common/check_supply.tcl

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/setup.rpt
report_tns -max -digits 3 >> $reports/setup.rpt
report_worst_slack -min -digits 3 > $reports/hold.rpt
report_tns -min -digits 3 >> $reports/hold.rpt
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 20 -format end > $reports/setup_ends_$scene.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt

# CONGESTION
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

source flow/common/save.tcl
