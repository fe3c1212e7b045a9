source flow/common/open.tcl

# GRID
source $::env(PDN_TCL)
pdngen

source flow/common/check_supply.tcl

source flow/common/save.tcl
