# SCAN FLOPS AND SYNCHRONIZERS
# A synchronizer's first stage goes into the chain together with the second stage that it feeds,
# so that no chain ends on it and its output reaches no other flop.
set block [ord::get_db_block]
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]
set flops {}
set first_stage {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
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
  lappend flops $inst
}

proc flop_place {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst
}

# CHAIN ORDER
# Flops are split by x into one stripe a chain. Each chain runs north through the west half of
# its stripe and back south through the east half, in bands of two rows that alternate direction,
# so both of its ends lie at the south edge, where the scan ports are.
set chains $::env(SCAN_CHAINS)
set band [expr {2 * 3.78}]
set placed [lsort -real -index 0 [lmap inst $flops {flop_place $inst}]]
set count [llength $placed]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $placed [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set sequence {}
  foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {1 -1} {
    set keyed {}
    foreach item $part {
      lassign $item x y inst
      set row [expr {int(floor($y / $band))}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $row}] $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      set inst [lindex $item 2]
      if {[dict exists $first_stage $inst]} {
        lappend sequence [dict get $first_stage $inst]
      }
      lappend sequence $inst
    }
  }
  lappend order $sequence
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

for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port of chain $chain is missing"
  }
  set from [$scan_in getNet]
  if {$from eq "NULL"} {
    set from [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $scan_in connect $from
  }
  foreach inst [lindex $order $chain] {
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    $buffer setLocation {*}[[lindex $order $chain end] getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "scan chain $chain: [llength [lindex $order $chain]] flops"
}
