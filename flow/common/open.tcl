set_thread_count $::env(NUM_CORES)

# LIBRARIES
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_SLOW_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIB_FILES)] {
  read_liberty -corner fast $lib
}

# DESIGN
if {[info exists ::env(STAGE_IN_DB)]} {
  read_db $::env(STAGE_IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN_NETLIST)
  link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
# The port budgets follow the slow corner. Once the tree is built they count from its mean
# arrival, which must include wire delay, so wires are estimated before the SDC is read.
set ::budget_corner slow
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)
