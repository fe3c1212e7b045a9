source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/common/route_adjust.tcl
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
# Every port that switches gets a buffer of its own, so that its load and drive do not
# depend on the logic behind it.
buffer_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
source flow/common/report_tree.tcl

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Timing repair moves drivers of the SRAM pins, so slew and capacitance are repaired again.
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source flow/common/check_supply.tcl

# REPORTS
# Setup binds at the slow corner and hold at the fast one, so the worst over both corners is reported.
estimate_parasitics -placement
group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]
report_checks -path_delay max -scenes slow -group_path_count 1 -format end > $reports/setup_groups.rpt
report_checks -path_delay max -scenes slow -group_path_count 100000 -slack_max 0 -format end \
  > $reports/setup_violations.rpt
report_worst_slack -max -digits 3 > $reports/setup.rpt
report_tns -max -digits 3 >> $reports/setup.rpt
report_worst_slack -min -digits 3 > $reports/hold.rpt
report_tns -min -digits 3 >> $reports/hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# CONGESTION
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

source flow/common/save.tcl
