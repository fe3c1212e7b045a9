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

# HOLD REPAIR
# Hold is repaired only at the ends that are short of the margin. Left to itself, the repair
# also pads the ends that meet narrowly, against crosstalk and variation that the margin and
# the crosstalk terms already cover; HOLD_NARROW_PADDING = 1 keeps that padding.
proc repair_hold {margin} {
  if {[info exists ::env(HOLD_NARROW_PADDING)] && $::env(HOLD_NARROW_PADDING)} {
    repair_timing -hold -hold_margin $margin
  } elseif {[worst_slack -min] < $margin} {
    repair_timing -hold -hold_margin $margin {*}$::env(HOLD_TOOL_ARGS)
  } else {
    puts "hold: worst slack [format %.3f [worst_slack -min]] ns, no end under the margin of $margin ns"
  }
}
