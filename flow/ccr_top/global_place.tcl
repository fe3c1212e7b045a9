source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/ccr_top/route_adjust.tcl

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# SCAN CHAINS
source flow/ccr_top/scan_stitch.tcl
source flow/common/check_supply.tcl
source flow/common/checks.tcl

source flow/common/save.tcl
