source flow/common/open.tcl
source flow/common/scan_procedures.tcl

# QUADRANT CLOCKS
# The gclk_q synchronizers are leaves of the quadrant trees, which no top chain may join, so
# they keep their plain flops and the places that the floorplan gave them.
set quadrant_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ccr_quadrant"} {
    lappend quadrant_clocks [[$inst findITerm gclk] getNet]
  }
}

# SWAP TO SCAN FLOPS
lassign [scan_swap_flops $quadrant_clocks] swapped kept
puts "scan swap: $swapped flops, $kept left plain on the quadrant clocks"
if {$swapped == 0 || $kept != 2 * [llength $quadrant_clocks]} {
  error "expected scan flops and two synchronizer flops on each quadrant clock"
}

source flow/common/save.tcl
