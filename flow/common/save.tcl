set stage_out $::env(STAGE_OUT)
write_db $stage_out.odb
write_def $stage_out.def
write_verilog $stage_out.v
