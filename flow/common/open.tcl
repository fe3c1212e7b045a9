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

# ELECTRICAL REPAIR
# Repair skips nets that case analysis holds constant, but sign-off holds their edges to the
# data slew limit like any other net's. The case analysis of scan_mode, and of scan_en where a
# stage holds it (::SCAN_EN), is therefore lifted while repair runs, so that their nets are
# buffered as well. Hold repair in shift mode once sized the scan_en port buffer down to
# buf_1, and four loads added later read 0.70 ns at sign-off.
proc repair_electrical {args} {
  set held {}
  foreach {name value} [list scan_mode 0 $::env(SCAN_ENABLE_PORT) [expr {[info exists ::SCAN_EN] ? $::SCAN_EN : ""}]] {
    set port [get_ports -quiet $name]
    if {$port ne "" && $value ne ""} {
      unset_case_analysis $port
      lappend held $port $value
    }
  }
  repair_design {*}$args
  foreach {port value} $held {
    set_case_analysis $value $port
  }
}
