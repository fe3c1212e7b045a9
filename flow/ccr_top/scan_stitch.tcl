source flow/common/scan_procedures.tcl

# The port at the root of a flop's clock: up through drivers by their clock, functional mux
# or buffer input, so a flop behind a local gate or a test clock mux finds its own port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A0 A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set iterm [$driver findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# FLOPS BY CLOCK TREE
lassign [scan_collect_flops] flops first_stage
set scan_flops [expr {[llength $flops] + [dict size $first_stage]}]
set by_root {}
foreach inst $flops {
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend by_root $root [scan_flop_place $inst]
}

# CHAINS
# A clock with two chains is split in x into halves of equal count. Each chain leaves its scan_in
# along the north half of its flops and comes back along the south half, in columns that
# alternate direction, so both ends lie near its ports on the south edge.
set block [ord::get_db_block]
set column 20.0
set chains {}
dict for {chain root} $::env(SCAN_CHAIN_CLOCKS) {
  dict lappend chains $root $chain
}
set order {}
set chain_root {}
dict for {root numbers} $chains {
  if {![dict exists $by_root $root]} {
    error "no scan flop is clocked from $root"
  }
  set placed [lsort -real -index 0 [dict get $by_root $root]]
  foreach chain $numbers group [scan_split $placed [llength $numbers]] {
    dict set chain_root $chain $root
    set port [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getBBox]
    set port_x [ord::dbu_to_microns [expr {([$port xMin] + [$port xMax]) / 2}]]
    set middle [lindex [lsort -real [lmap item $group {lindex $item 1}]] [expr {[llength $group] / 2}]]
    set outward {}
    set inward {}
    foreach item $group {
      lassign $item x y inst
      set band [expr {int(floor(abs($x - $port_x) / $column))}]
      set along [expr {$band % 2 ? -$y : $y}]
      if {$y < $middle} {
        lappend inward [list [expr {-$band}] [expr {-$along}] $inst]
      } else {
        lappend outward [list $band $along $inst]
      }
    }
    dict set order $chain [scan_chain_order [list $outward $inward] $first_stage]
  }
}
set stitched [tcl::mathop::+ {*}[lmap {chain sequence} $order {llength $sequence}]]
if {$stitched != $scan_flops} {
  error "the chains hold $stitched of $scan_flops scan flops"
}

# STITCH
dict for {chain sequence} $order {
  scan_stitch_chain $chain $sequence sg13g2_buf_2
  puts "scan chain $chain: [llength $sequence] flops on the [dict get $chain_root $chain] tree"
}
