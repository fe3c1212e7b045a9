# The SPEF is written in the units of the first Liberty read, so the libraries come first.
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)

# Wire values as the flow's placement estimates use them
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
write_verilog $::env(ESTIMATE_OUT).v
