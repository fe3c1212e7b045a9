source flow/common/open.tcl
source flow/common/scan_procedures.tcl

# SWAP TO SCAN FLOPS
lassign [scan_swap_flops] swapped
puts "scan swap: $swapped flops"
if {$swapped == 0} {
  error "no flop was swapped to a scan flop"
}

source flow/common/save.tcl
