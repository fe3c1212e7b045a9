# From the tree on, scan_en is held at 0 here and at 1 in the shift passes, as sign-off's
# modes hold it. Left free, it would reach the hclk registers as a clk_core input here.
set ::SCAN_EN 0
source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/ccr_top/route_adjust.tcl
estimate_parasitics -placement

# CLOCK TRUNK
source flow/ccr_top_2x2/clock_trunk.tcl

# TREES BELOW THE TAPS
# Only the south tap and the two test clock muxes get trees from the builder, so the trunk and
# the root gates stay as placed. Leaves drive eight pins at most, the fanout limit of the cells.
set tree_roots [list clk_south_tap [[[$hclk_mux findITerm X] getNet] getName] [[[$rd_mux findITerm X] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_roots -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -distance_between_buffers $::env(CTS_BUF_DISTANCE)

source flow/ccr_top/clock_drivers.tcl

# BALANCE
source flow/ccr_top/clock_balance.tcl
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# The port budgets follow the tree's mean arrival at the slow corner.
set ::clock_tree_built 1
set ::budget_corner slow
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
source flow/ccr_top/report_clocks.tcl
source flow/common/save.tcl
