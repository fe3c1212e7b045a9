[tasks]
mended rtl_mended
unmended
reach rtl_mended

[options]
mended: mode prove
unmended: mode prove
reach: mode cover
reach: depth 12
timeout 900

[engines]
mended: abc --keep-going pdr
unmended: abc --keep-going pdr
reach: smtbmc z3

[script]
read_slang --top capture_check ccr_sync.sv ccr_cdc_hold.sv ccr_ahb_slave.sv capture_check.sv
prep -top capture_check
flatten
select -assert-count 6 w:u_ahb.phase_state w:u_ahb.phase_write w:u_ahb.phase_addr w:u_ahb.hreadyout w:u_cdc_qcmd.ack_sync w:u_cdc_commit.ack_sync
cutpoint w:u_ahb.phase_state w:u_ahb.phase_write w:u_ahb.phase_addr w:u_ahb.hreadyout
cutpoint w:u_cdc_qcmd.ack_sync w:u_cdc_commit.ack_sync
opt_clean

[files]
eco/reset_crossings/capture_check.sv
rtl_mended: build/eco/reset_crossings/rtl/ccr_sync.sv
rtl_mended: build/eco/reset_crossings/rtl/ccr_cdc_hold.sv
rtl_mended: build/eco/reset_crossings/rtl/ccr_ahb_slave.sv
unmended: build/eco/partial_flags/rtl/ccr_sync.sv
unmended: build/eco/partial_flags/rtl/ccr_cdc_hold.sv
unmended: build/eco/partial_flags/rtl/ccr_ahb_slave.sv
