set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(STAGE_OUT).odb
write_verilog $::env(STAGE_OUT).v
