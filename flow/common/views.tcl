set_thread_count $::env(NUM_CORES)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set out_dir $::env(VIEWS_DIR)

# ONE CORNER
# With several corners loaded, every view would take the slow corner's clock-to-output,
# which hides hold misses at the top.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS AND CONSTRAINTS
# On a routed database the SDC is read after the wires, so that the budgets count from the
# tree. Before the tree exists the clock is given the planned insertion inside the quadrant,
# so that the top can balance against it from the first placed run.
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  read_sdc $::env(VIEW_SDC)
  set_clock_latency $::env(PLANNED_CLOCK_LATENCY) [get_clocks $::env(CLOCK_PORT)]
}

# VIEWS
report_clock_latency -digits 3 > $out_dir/${design}_${corner}_latency.rpt
write_timing_model -library_name ${design}_${corner} -cell_name $design $out_dir/${design}_${corner}.lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
