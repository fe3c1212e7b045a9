set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The standard cells come first because the first library sets the time unit.
read_liberty {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_SLOW_LIB_FILES)
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Wires come from the technology LEF, so no wire load model is used.
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEF_FILES)

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers keep their names and polarity so that sign-off and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
