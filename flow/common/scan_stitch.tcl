source flow/common/scan_procedures.tcl

# SCAN FLOPS
lassign [scan_collect_flops] flops first_stage

# CHAIN ORDER
# Flops are split by x into one stripe a chain. Each chain runs north through the west half of
# its stripe and back south through the east half, in bands of two rows that alternate direction,
# so both of its ends lie at the south edge, where the scan ports are.
set chains $::env(SCAN_CHAINS)
set band [expr {2 * 3.78}]
set placed [lsort -real -index 0 [lmap inst $flops {scan_flop_place $inst}]]
set order {}
foreach stripe [scan_split $placed $chains] {
  set lanes {}
  foreach part [scan_split $stripe 2] direction {1 -1} {
    set lane {}
    foreach item $part {
      lassign $item x y inst
      set row [expr {int(floor($y / $band))}]
      lappend lane [list [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lappend lanes $lane
  }
  lappend order [scan_chain_order $lanes $first_stage]
}

# STITCH
for {set chain 0} {$chain < $chains} {incr chain} {
  scan_stitch_chain $chain [lindex $order $chain] $::env(SCAN_OUT_BUFFER)
  puts "scan chain $chain: [llength [lindex $order $chain]] flops"
}
