source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/common/route_adjust.tcl

# CLOCK TREE
# Leaves drive at most CTS_CLUSTER_SIZE pins, because Liberty's fanout limit of 8 binds clock
# nets too. CTS_TOOL_ARGS bounds skew and the slew at the registers.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)

# CONSTRAINTS ON THE BUILT TREE
# The port budgets follow the tree's mean arrival, so the SDC is read again on estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
source flow/common/hold_modes.tcl
detailed_placement
check_placement -verbose
source flow/common/check_supply.tcl

estimate_parasitics -placement
source flow/common/report_stage.tcl
source flow/common/save.tcl
