# No stage sources this file now. An ECO script on a routed database sources it after
# flow/common/open.tcl.
source flow/common/eco_nets.tcl

# SLACK OF EVERY END
# side is max or min, scene one of the scenes that the stage has set up
proc eco_end_slacks {side scene} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -format end]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> end slack]} {
      dict set slacks $end $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "eco: no $side ends reported at $scene"
  }
  return $slacks
}

# One line an end, so that the files before and after the change can be compared
proc eco_write_slacks {file {scenes {slow fast}}} {
  set out [open $file w]
  foreach side {max min} {
    foreach scene $scenes {
      dict for {end slack} [eco_end_slacks $side $scene] {
        puts $out "$side\t$scene\t$end\t$slack"
      }
    }
  }
  close $out
}

# QUERIES
# Names are compared without the escapes that the database keeps in bus indices.
proc eco_instances {block} {
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
  return $instances
}

# A register's cell is its RTL name followed by the kind of flop that synthesis made of it.
proc eco_is_register_cell {cell name} {
  string equal -length [string length "$name\$"] "$name\$" $cell
}

proc eco_register_flop {instances name} {
  set matches {}
  dict for {cell inst} $instances {
    if {[eco_is_register_cell $cell $name]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: [llength $matches] flops named $name"
  }
  return [lindex $matches 0]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The library's flops reset only to 0, so synthesis keeps a register that resets to 1
# ($_DFF*_??1*) as its complement. Its true value is taken from a new inverter on Q, so that a
# released inverter there, which may drive a port, keeps its load.
proc eco_register_signal {block instances name prefix inverter} {
  set flop [eco_register_flop $instances $name]
  set q [eco_pin_net $flop Q]
  if {![regexp {\$_[A-Z]+_[PN][PN]1} [$flop getName]]} {
    return $q
  }
  set label [string map {. _ \\ {} [ _ ] {}} $name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] "$prefix${label}_inv"]
  set true_net [odb::dbNet_create $block "$prefix$label"]
  [$inst findITerm A] connect $q
  [$inst findITerm Y] connect $true_net
  return $true_net
}

# An input port is read behind its port buffer, which hold repair may have made a delay cell.
# Antenna diodes on the port's net are passed over.
proc eco_port_signal {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set buffers {}
  foreach load [[$bterm getNet] getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
      lappend buffers [$load getInst]
    } elseif {$master ne $::env(ANTENNA_CELL)} {
      error "eco: port $name drives [$load getInst] ($master) beside its buffer"
    }
  }
  if {[llength $buffers] != 1} {
    error "eco: port $name has [llength $buffers] port buffers"
  }
  return [eco_pin_net [lindex $buffers 0] X]
}

# SPLICE
# The changed logic is synthesized on its own and given as two lists: ports as
# {direction name} and cells as {name master {pin wire ...}}. signals maps each input port
# to a net of the released design. registers maps each register's output wire to the cell
# and net names of the RTL, and the register is made as the scan twin of its master
# (SCAN_FLOP_MAP), so that equivalence pairs it by name. Every other cell and wire takes
# prefix. Pins on the clock wire stay open for eco_clock_leaf. Returns the new flops and the
# map of wires to nets, in which the output ports can be found.
proc eco_splice {block ports cells signals registers prefix clock} {
  set db [ord::get_db]
  set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
  set net_of $signals
  dict for {wire names} $registers {
    dict set net_of $wire [odb::dbNet_create $block [lindex $names 1]]
  }
  foreach port $ports {
    lassign $port direction name
    if {$direction eq "output"} {
      dict set net_of $name [odb::dbNet_create $block "$prefix$name"]
    } elseif {$name ne $clock && ![dict exists $net_of $name]} {
      error "eco: input $name has no signal"
    }
  }

  set flops {}
  foreach cell $cells {
    lassign $cell name master_name pins
    set register ""
    dict for {wire names} $registers {
      if {[eco_is_register_cell $name $wire]} {
        set register [lindex $names 0]
      }
    }
    if {$register ne ""} {
      if {![dict exists $scan_twin $master_name]} {
        error "eco: register $name is a $master_name, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $register]
      lappend flops $inst
    } else {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master "$prefix[string trim $name _]"]
    }
    foreach {pin wire} $pins {
      if {$wire eq $clock} {
        continue
      }
      if {![dict exists $net_of $wire]} {
        dict set net_of $wire [odb::dbNet_create $block "${prefix}net[string trim $wire _]"]
      }
      [$inst findITerm $pin] connect [dict get $net_of $wire]
    }
  }
  if {[llength $flops] != [dict size $registers]} {
    error "eco: [llength $flops] registers spliced, [dict size $registers] expected"
  }
  return [dict create flops $flops nets $net_of]
}

# Instances that the snapshot before the change does not hold
proc eco_new_cells {block before} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# PLACEMENT TARGETS
# Each new cell starts at the mean place of the anchor cells and then moves to the mean place
# of the cells on its nets, the released ones where they stand and the new ones where the last
# round put them. Supply and clock nets and the nets in skip (resets, scan enable) are left out.
proc eco_place_targets {cells anchors skip {rounds 20}} {
  set sum_x 0
  set sum_y 0
  foreach inst $anchors {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set start [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
  set place {}
  foreach inst $cells {
    dict set place [$inst getName] $start
  }

  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net in $skip} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $place [$other_inst getName]]} {
            lassign [dict get $place [$other_inst getName]] x y
          } else {
            lassign [$other_inst getLocation] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set place [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }

  foreach inst $cells {
    $inst setLocation {*}[dict get $place [$inst getName]]
    $inst setPlacementStatus PLACED
  }
  return $place
}

# CLOCK LEAF
# The tree's leaves may already drive the library's limit of flops, so the new flops get a
# leaf of their own: a copy of the driver of the nearest leaf that clocks a flop in scope, on
# the same branch, placed at the flops' mean place.
proc eco_clock_leaf {block instances flops scope name {leaf_pattern clkbuf_leaf_*}} {
  set flop_x 0
  set flop_y 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set flop_x [expr {$flop_x + $x / [llength $flops]}]
    set flop_y [expr {$flop_y + $y / [llength $flops]}]
  }

  set nearest ""
  set nearest_distance 0
  dict for {inst_name inst} $instances {
    if {![string match $scope $inst_name] || [$inst findITerm CLK] eq "NULL" || $inst in $flops} {
      continue
    }
    set driver [eco_driver [eco_pin_net $inst CLK]]
    if {$driver eq "" || ![string match $leaf_pattern [[$driver getInst] getName]]} {
      continue
    }
    set leaf [$driver getInst]
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "eco: no clock leaf drives a flop in $scope"
  }

  set branch [eco_pin_net $nearest A]
  set leaf [odb::dbInst_create $block [$nearest getMaster] "clkbuf_leaf_$name"]
  set leaf_net [odb::dbNet_create $block "clknet_leaf_$name"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $branch
  [$leaf findITerm Y] connect $leaf_net
  foreach inst $flops {
    [$inst findITerm CLK] connect $leaf_net
  }
  $leaf setLocation [expr {round($flop_x)}] [expr {round($flop_y)}]
  $leaf setPlacementStatus PLACED
  puts "eco: leaf [$leaf getName] beside [$nearest getName], on [$branch getName] with [llength [$branch getITerms]] pins"
  return $leaf
}

# SCAN
# Each new flop goes into the chain just ahead of the nearest scan flop in scope and takes
# that flop's scan enable. Synchronizer first stages (SYNC_FIRST_STAGE) and the flops that
# they feed on the chain are passed over, so that no first stage drives more than its next
# stage.
proc eco_scan_insert {instances flops scope} {
  foreach inst $flops {
    lassign [$inst getLocation] flop_x flop_y
    set nearest ""
    set nearest_distance 0
    dict for {name other} $instances {
      if {![string match $scope $name] || [$other findITerm SCD] eq "NULL" || $other in $flops
          || [string match $::env(SYNC_FIRST_STAGE) $name]} {
        continue
      }
      set scan_driver [eco_driver [eco_pin_net $other SCD]]
      if {$scan_driver ne "" && [string match $::env(SYNC_FIRST_STAGE) [[$scan_driver getInst] getName]]} {
        continue
      }
      lassign [$other getLocation] x y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      error "eco: no scan flop in $scope for [$inst getName]"
    }
    set scan_in [eco_pin_net $nearest SCD]
    [$nearest findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm SCE] connect [eco_pin_net $nearest SCE]
    [$nearest findITerm SCD] connect [eco_pin_net $inst Q]
    puts "eco: scan [[[eco_driver $scan_in] getInst] getName] -> [$inst getName] -> [$nearest getName]"
  }
}

# LEGAL PLACES
# Every placed cell that the snapshot holds with the same master is locked while the detailed
# placer runs, so only new and resized cells move and the routes of the rest stay valid.
proc eco_legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# HELD REPAIR
# Every released cell and every signal net that no new cell touches is set dont_touch, so a
# repair can change only the change's own logic. eco_release_held takes it back.
proc eco_hold_released {block before} {
  set new_cells [eco_new_cells $block $before]
  set change_nets {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set change_nets [$net getName] 1
      }
    }
  }
  set nets [get_nets -quiet [lmap net [$block getNets] {
    expr {[dict exists $change_nets [$net getName]] || [$net getSigType] ne "SIGNAL" ? [continue] : [$net getName]}
  }]]
  set cells [get_cells -quiet [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] || ![dict exists $before [$inst getName]] ? [continue] : [$inst getName]}
  }]]
  set_dont_touch $nets
  set_dont_touch $cells
  puts "eco: [dict size $change_nets] nets and [llength $new_cells] cells open to repair"
  return [list $nets $cells]
}

proc eco_release_held {held} {
  foreach objects $held {
    unset_dont_touch $objects
  }
}

# ROUTING OF CHANGED NETS
# The router must have started an incremental global route (global_route -start_incremental)
# before the first edit. The nets of every new, resized, moved or removed cell and the nets in
# extra (released pins connected elsewhere) lose their wires and are routed again, and every
# other route stays as it was. The list goes to the reports as name_nets.txt.
proc eco_route_changed {block before extra reports name} {
  set touched [lsort -unique [concat [eco_touched_nets $block $before] $extra]]
  set out [open $reports/${name}_nets.txt w]
  foreach net $touched {
    puts $out [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $out
  puts "eco: [llength $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
  check_antennas -report_file $reports/${name}_antenna.rpt
}

# CELLS OF THE CHANGE
# One row a cell that was added, resized, moved or removed, fill left out. The picture of the
# region (flow/scripts/region_image.py) outlines the added ones.
proc eco_write_changed_cells {block before file} {
  set out [open $file w]
  puts $out "cell\tmaster\tx_um\ty_um\tstatus"
  set after [eco_snapshot $block]
  dict for {name cell} $after {
    lassign $cell master location
    if {[string match "FILLER*" $name]} {
      continue
    }
    if {![dict exists $before $name]} {
      set status added
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      set status resized
    } elseif {[lindex [dict get $before $name] 1] ne $location} {
      set status moved
    } else {
      continue
    }
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%s" $name $master [ord::dbu_to_microns [lindex $location 0]] \
      [ord::dbu_to_microns [lindex $location 1]] $status]
  }
  dict for {name cell} $before {
    if {![dict exists $after $name] && ![string match "FILLER*" $name]} {
      puts $out "$name\t[lindex $cell 0]\t\t\tremoved"
    }
  }
  close $out
}
