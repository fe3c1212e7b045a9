source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/common/route_adjust.tcl

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# SCAN CHAINS
source flow/common/scan_stitch.tcl
detailed_placement
source flow/common/check_supply.tcl
source flow/common/checks.tcl

source flow/common/save.tcl
