set out $::env(SLEW_OUT)

# DESIGN
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)
read_spef $::env(SLEW_SPEF)

# CONSTRAINTS
# The mode's variables go into Tcl and the environment, as the sign-off command sets them.
foreach {name value} $::env(SLEW_VARS) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# Loads set by the SDC are timed right only once the parasitics are read after them.
read_spef $::env(SLEW_SPEF)
write_sdc $out.sdc

# PARASITICS
report_parasitic_annotation -report_unannotated > $out.annotation

# CLOCK TREES
source [file join [file dirname [info script]] clock_tree.tcl]
write_clock_trees $out.tree

# SLEW LIMITS
# Every pin that has a limit is listed with the tightest one that applies there, so the clock
# pins carry the clock-path limit wherever it is below the cell's own.
report_check_types -max_slew -max_count 100000000 -digits 4 -no_line_splits > $out.limits
