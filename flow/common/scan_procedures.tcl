# Spare cells are placed by later stages and never join a chain, whatever order the stages run in.
proc scan_spare {inst} {
  string match spare_* [$inst getName]
}

# Rebuilds every plain flop of SCAN_FLOP_MAP as its scan twin, with SCE on scan_en. Flops clocked
# from a net in keep_clocks stay plain. Returns the counts swapped and kept.
proc scan_swap_flops {{keep_clocks {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # scan enable net
  set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
  set scan_enable [$enable_port getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_port connect $scan_enable
  }

  # odb cannot swap to a master with more pins, so each flop is rebuilt under its own name
  # with the same connections.
  set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name] || [scan_spare $inst]} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] in $keep_clocks} {
      incr kept
      continue
    }
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  }
  list $swapped $kept
}

# Returns the scan flops less the synchronizers' first stages, and a dict from each second stage
# to the first stage that feeds it.
proc scan_collect_flops {} {
  set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]
  set flops {}
  set first_stage {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [scan_spare $inst]} {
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
      set second [lindex $next 0]
      if {[dict exists $first_stage $second]} {
        set other [dict get $first_stage $second]
        error "synchronizer stages [$other getName] and [$inst getName] feed one flop"
      }
      dict set first_stage $second $inst
      continue
    }
    lappend flops $inst
  }
  list $flops $first_stage
}

# {x y inst} in microns
proc scan_flop_place {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst
}

# Cuts a sorted list into parts of equal count, in order.
proc scan_split {items parts} {
  set count [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# Orders a stripe into a chain. The stripe comes as lanes of {band along inst}, and each lane in
# turn is walked by rising band and, inside a band, by rising along, so a lane that runs back
# carries negated keys. A synchronizer's first stage goes just ahead of the stage that it feeds,
# so that no chain ends on it and its output reaches no other flop.
proc scan_chain_order {lanes first_stage} {
  set sequence {}
  foreach lane $lanes {
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $lane]] {
      set inst [lindex $item 2]
      if {[dict exists $first_stage $inst]} {
        lappend sequence [dict get $first_stage $inst]
      }
      lappend sequence $inst
    }
  }
  return $sequence
}

# Connects SCD along the sequence from scan_in[chain], and drives scan_out[chain] from the last
# flop of the sequence.
proc scan_stitch_chain {chain sequence buffer_master} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port of chain $chain is missing"
  }

  # scan data
  set from [$scan_in getNet]
  if {$from eq "NULL"} {
    set from [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $scan_in connect $from
  }
  foreach inst $sequence {
    [$inst findITerm SCD] connect $from
    set q [$inst findITerm Q]
    set from [$q getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $from
    }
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    $buffer setLocation {*}[[lindex $sequence end] getLocation]
    $buffer setPlacementStatus PLACED
  }
}
