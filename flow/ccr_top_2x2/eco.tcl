# Release 1.4 top's stage script, unchanged for the derivative
source flow/ccr_top/eco.tcl
