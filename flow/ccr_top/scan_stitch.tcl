set block [ord::get_db_block]
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]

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
# A synchronizer's first stage goes into the chain just ahead of the stage that it feeds, so
# that no chain ends on it and its output reaches no other flop.
set by_root {}
set first_stage {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  incr scan_flops
  if {[string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
    set next {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1} {
      error "synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    dict set first_stage [lindex $next 0] $inst
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend by_root $root [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
}

# CHAINS
# A clock with two chains is split in x into halves of equal count. Each chain leaves its scan_in
# along the north half of its flops and comes back along the south half, in columns that
# alternate direction, so both ends lie near its ports on the south edge.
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
  set flops [lsort -real -index 0 [dict get $by_root $root]]
  set count [llength $flops]
  set parts [llength $numbers]
  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $numbers $part]
    dict set chain_root $chain $root
    set group [lrange $flops [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set port [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getBBox]
    set port_x [ord::dbu_to_microns [expr {([$port xMin] + [$port xMax]) / 2}]]
    set middle [lindex [lsort -real [lmap item $group {lindex $item 1}]] [expr {[llength $group] / 2}]]
    set lanes {{} {}}
    foreach item $group {
      lassign $item x y inst
      set lane [expr {$y < $middle}]
      set reach [expr {abs($x - $port_x)}]
      set band [expr {int(floor($reach / $column))}]
      set along [expr {$band % 2 ? -$y : $y}]
      lset lanes $lane [concat [lindex $lanes $lane] [list [list $band $along $inst]]]
    }
    set outward [lsort -integer -index 0 [lsort -real -index 1 [lindex $lanes 0]]]
    set inward [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 [lindex $lanes 1]]]
    set sequence {}
    foreach item [concat $outward $inward] {
      set inst [lindex $item 2]
      if {[dict exists $first_stage $inst]} {
        lappend sequence [dict get $first_stage $inst]
      }
      lappend sequence $inst
    }
    dict set order $chain $sequence
  }
}
set stitched [tcl::mathop::+ {*}[lmap {chain sequence} $order {llength $sequence}]]
if {$stitched != $scan_flops} {
  error "the chains hold $stitched of $scan_flops scan flops"
}

# STITCH
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

dict for {chain sequence} $order {
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set from [$scan_in getNet]
  if {$from eq "NULL"} {
    set from [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $scan_in connect $from
  }
  foreach inst $sequence {
    [$inst findITerm SCD] connect $from
    set from [output_net $inst]
  }

  # The RTL ties the scan output low. Its tie cell goes, and the last flop drives the port,
  # through a buffer where that flop already drives another port.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set drivers_only 1
    foreach iterm [$tied getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        set drivers_only 0
      }
    }
    if {$drivers_only && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  if {[llength [$from getBTerms]] == 0} {
    $scan_out connect $from
  } else {
    set port_net [odb::dbNet_create $block "$::env(SCAN_OUT_PORT)_chain$chain"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    $buffer setLocation {*}[[lindex $sequence end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "scan chain $chain: [llength $sequence] flops on the [dict get $chain_root $chain] tree"
}
