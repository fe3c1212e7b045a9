set ::SCAN_EN 0
source flow/common/open.tcl
source flow/common/extract_wires.tcl
source flow/common/eco_nets.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/ccr_top/route_adjust.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# Slack of every end at one corner, setup or hold
proc end_slacks {side scene} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -format end]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> end slack]} {
      dict set slacks $end $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "no $side ends reported at $scene"
  }
  return $slacks
}

proc write_slacks {file} {
  set out [open $file w]
  foreach {side scene} {max slow max fast min slow min fast} {
    dict for {end slack} [end_slacks $side $scene] {
      puts $out "$side\t$scene\t$end\t$slack"
    }
  }
  close $out
}

# TIMING OF THE RELEASED LAYOUT
# Read on the same extraction as the released top's own ECO stage, so that every end that the
# change costs slack can be named.
extract_wires $::env(STAGE_OUT)_before.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_wires $::env(STAGE_OUT)_before.spef
write_slacks $reports/restart_done_before.tsv
set before [eco_snapshot $block]

# Fill comes out before the edits, and the router keeps the routes as they stand from here.
remove_fillers
global_route -start_incremental

# OBJECTS BY QUERY
# Names are compared without the escapes that the database keeps in bus indices.
set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

# A register's cell is its name followed by the kind of flop that synthesis made of it.
proc is_register_cell {cell name} {
  string equal -length [string length "$name\$"] "$name\$" $cell
}

proc released_flop {name} {
  set matches {}
  dict for {cell inst} $::inst_by_name {
    if {[is_register_cell $cell $name]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "restart_done: [llength $matches] flops named $name"
  }
  return [lindex $matches 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "restart_done: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The library's flops reset only to 0, so synthesis keeps a register that resets to 1
# ($_DFF*_??1*) as its complement. Its true value is taken from an inverter of the change's
# own on Q, so that the released inverter there, which may drive a port, keeps its load.
proc register_signal {name} {
  set flop [released_flop $name]
  set q [pin_net $flop Q]
  if {![regexp {\$_[A-Z]+_[PN][PN]1} [$flop getName]]} {
    return $q
  }
  set label [string map {. _ \\ {} [ _ ] {}} $name]
  set inverter [odb::dbInst_create $::block [$::db findMaster sg13g2_inv_1] "restart_done_${label}_inv"]
  set true_net [odb::dbNet_create $::block "restart_done_${label}"]
  [$inverter findITerm A] connect $q
  [$inverter findITerm Y] connect $true_net
  lappend ::complement_inverters $inverter
  return $true_net
}

# An input port is read behind its port buffer, which hold repair may have made a delay cell.
# Antenna diodes on the port's net are passed over.
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "restart_done: no port $name"
  }
  set buffers {}
  foreach load [[$bterm getNet] getITerms] {
    set master [[[$load getInst] getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
      lappend buffers [$load getInst]
    } elseif {$master ne $::env(ANTENNA_CELL)} {
      error "restart_done: port $name drives [$load getInst] ($master) beside its buffer"
    }
  }
  if {[llength $buffers] != 1} {
    error "restart_done: port $name has [llength $buffers] port buffers"
  }
  return [pin_net [lindex $buffers 0] X]
}

# SIGNALS THAT THE CHANGE READS
set complement_inverters {}
set hrdata_flop [released_flop u_ahb.hrdata\[2\]]
set irq_flop [released_flop u_ahb.irq]
set signal [dict create \
  hreg_rst_n [pin_net [released_flop u_ahb.irq_status\[1\]] RESET_B] \
  hpor_rst_n [pin_net [released_flop u_ahb.last_overrun_flip] RESET_B] \
  hsel [port_signal hsel] \
  htrans_1 [port_signal htrans\[1\]] \
  hready [port_signal hready] \
  hwdata_2 [port_signal hwdata\[2\]] \
  phase_write [register_signal u_ahb.phase_write] \
  hreadyout [register_signal u_ahb.hreadyout] \
  snapshot_valid [register_signal u_cdc_snapshot.dst_valid] \
  hrdata_2_released [pin_net $hrdata_flop D] \
  irq_released [pin_net $irq_flop D]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set signal "haddr_word\[$bit\]" [port_signal "haddr\[[expr {$bit + 2}]\]"]
  dict set signal "phase_addr\[$bit\]" [register_signal "u_ahb.phase_addr\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set signal "phase_state\[$bit\]" [register_signal "u_ahb.phase_state\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set signal "snapshot_state\[$bit\]" [register_signal "u_cdc_snapshot.dst_data\[$bit\]"]
}

# NEW REGISTERS
# Named as synthesis of the changed RTL names them, so that sign-off pairs them with it.
set register_name {
  {last_run[0]}  {u_ahb.last_run\[0\]$_DFFE_PP0P_}  {u_ahb.last_run\[0\]}
  {last_run[1]}  {u_ahb.last_run\[1\]$_DFFE_PP0P_}  {u_ahb.last_run\[1\]}
  {last_run[2]}  {u_ahb.last_run\[2\]$_DFFE_PP0P_}  {u_ahb.last_run\[2\]}
  {last_run[3]}  {u_ahb.last_run\[3\]$_DFFE_PP0P_}  {u_ahb.last_run\[3\]}
  irq_status_2   {u_ahb.irq_status\[2\]$_DFF_PP0_}  {u_ahb.irq_status\[2\]}
  irq_enable_2   {u_ahb.irq_enable\[2\]$_DFFE_PP0P_} {u_ahb.irq_enable\[2\]}
}

# SPLICE
# The changed logic was synthesized on its own (ECO_LOGIC_TCL). Its ports map to the signals
# above, its registers become scan flops under their RTL names, and its other cells and wires
# take the prefix restart_done_.
source $::env(ECO_LOGIC_TCL)
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set new_cells $complement_inverters
set new_flops {}
set net_of $signal

foreach {wire cell_name net_name} $register_name {
  dict set net_of $wire [odb::dbNet_create $block $net_name]
}
foreach port_entry $eco_ports {
  lassign $port_entry direction port
  if {$direction eq "output"} {
    dict set net_of $port [odb::dbNet_create $block "restart_done_$port"]
  } elseif {$port ne "hclk" && ![dict exists $net_of $port]} {
    error "restart_done: input $port has no signal"
  }
}

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set register ""
  foreach {wire cell_name net_name} $register_name {
    if {[is_register_cell $name $wire]} {
      set register $cell_name
    }
  }
  if {$register ne ""} {
    if {![dict exists $scan_twin $master_name]} {
      error "restart_done: register $name is a $master_name, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $register]
    lappend new_flops $inst
  } else {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "restart_done: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "restart_done_[string trim $name _]"]
  }
  lappend new_cells $inst
  foreach {pin wire} $pins {
    if {$wire eq "hclk"} {
      continue
    }
    if {![dict exists $net_of $wire]} {
      dict set net_of $wire [odb::dbNet_create $block "restart_done_net[string trim $wire _]"]
    }
    [$inst findITerm $pin] connect [dict get $net_of $wire]
  }
}
if {[llength $new_flops] != [llength $register_name] / 3} {
  error "restart_done: [llength $new_flops] registers spliced, [expr {[llength $register_name] / 3}] expected"
}

# The released read data and irq now pass through the new logic.
[$hrdata_flop findITerm D] disconnect
[$hrdata_flop findITerm D] connect [dict get $net_of hrdata_2_next]
[$irq_flop findITerm D] disconnect
[$irq_flop findITerm D] connect [dict get $net_of irq_next]

# PLACEMENT TARGETS
# Each new cell starts at the mean place of the cells on its nets, the released ones fixed and
# the new ones as they stand; clock, reset and scan enable nets are left out of the mean.
set center {}
foreach inst [list $hrdata_flop $irq_flop [released_flop u_ahb.irq_status\[1\]] [released_flop u_cdc_snapshot.dst_valid]] {
  lappend center [$inst getLocation]
}
set sum_x 0
set sum_y 0
foreach point $center {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set start [list [expr {$sum_x / [llength $center]}] [expr {$sum_y / [llength $center]}]]
set place {}
foreach inst $new_cells {
  dict set place [$inst getName] $start
}
set skip_nets [list [dict get $signal hreg_rst_n] [dict get $signal hpor_rst_n]]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net in $skip_nets} {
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
foreach inst $new_cells {
  $inst setLocation {*}[dict get $place [$inst getName]]
  $inst setPlacementStatus PLACED
}

# CLOCK
# Every leaf of the hclk tree already drives the library's limit of eight flops, so the new
# flops get a leaf of their own: a copy of the nearest leaf's driver on the same branch.
set flop_x 0
set flop_y 0
foreach inst $new_flops {
  lassign [dict get $place [$inst getName]] x y
  set flop_x [expr {$flop_x + $x / [llength $new_flops]}]
  set flop_y [expr {$flop_y + $y / [llength $new_flops]}]
}
set nearest ""
set nearest_distance 0
dict for {name inst} $inst_by_name {
  if {![string match "u_ahb.*" $name] || [$inst findITerm CLK] eq "NULL" || $inst in $new_flops} {
    continue
  }
  set driver [driver_of [pin_net $inst CLK]]
  if {$driver eq "" || ![string match "clkbuf_leaf_*" [[$driver getInst] getName]]} {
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
  error "restart_done: no leaf of the hclk tree drives u_ahb"
}
set branch [pin_net $nearest A]
set leaf [odb::dbInst_create $block [$nearest getMaster] clkbuf_leaf_restart_done]
set leaf_net [odb::dbNet_create $block clknet_leaf_restart_done]
$leaf_net setSigType CLOCK
[$leaf findITerm A] connect $branch
[$leaf findITerm Y] connect $leaf_net
foreach inst $new_flops {
  [$inst findITerm CLK] connect $leaf_net
}
$leaf setLocation [expr {round($flop_x)}] [expr {round($flop_y)}]
$leaf setPlacementStatus PLACED
dict set place [$leaf getName] [$leaf getLocation]
lappend new_cells $leaf
puts "restart_done: leaf [$leaf getName] beside [$nearest getName], on [$branch getName] with [llength [$branch getITerms]] pins"

# SCAN
# Each new flop goes into the hclk chain just ahead of the nearest flop of ccr_ahb_slave that
# is on it, and takes that flop's scan enable. Synchronizer stages are passed over, so that no
# synchronizer's first stage feeds more than its next stage.
foreach inst $new_flops {
  lassign [dict get $place [$inst getName]] flop_x flop_y
  set nearest ""
  set nearest_distance 0
  dict for {name other} $inst_by_name {
    if {![string match "u_ahb.*" $name] || [$other findITerm SCD] eq "NULL" || $other in $new_flops
        || [string match $::env(SYNC_FIRST_STAGE) $name]} {
      continue
    }
    set scan_driver [driver_of [pin_net $other SCD]]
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
  set scan_in [pin_net $nearest SCD]
  [$nearest findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [pin_net $nearest SCE]
  [$nearest findITerm SCD] connect [pin_net $inst Q]
  puts "restart_done: scan [[[driver_of $scan_in] getInst] getName] -> [$inst getName] -> [$nearest getName]"
}

# LEGAL PLACES
# The released cells are locked, so that only the new cells are legalized into free sites.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName] ] x y
  lassign [$inst getLocation] legal_x legal_y
  puts [format "restart_done: %-40s %-18s at %.2f %.2f, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $legal_x] [ord::dbu_to_microns $legal_y] \
    [ord::dbu_to_microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]]
}

# REPAIR
# Only what the change can have broken is repaired: every released cell and every net that no
# new cell touches is held (dont_touch) while the repair runs. Within that, the repair runs
# under the terms and margins of the released top's own ECO stage.
set change_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set change_nets [$net getName] 1
    }
  }
}
set held_nets [get_nets -quiet [lmap net [$block getNets] {
  expr {[dict exists $change_nets [$net getName]] || [$net getSigType] ne "SIGNAL" ? [continue] : [$net getName]}
}]]
set new_names [lmap inst $new_cells {$inst getName}]
set held_cells [get_cells -quiet [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] || [$inst getName] in $new_names ? [continue] : [$inst getName]}
}]]
set_dont_touch $held_nets
set_dont_touch $held_cells
puts "restart_done: [dict size $change_nets] nets and [llength $new_cells] cells open to repair"

set ::env(HOLD_NARROW_PADDING) 0
set ::env(HOLD_SLACK_MARGIN) $::env(CROSSTALK_HOLD_MARGIN)
set ::env(HOLD_MODE_MARGIN) $::env(CROSSTALK_HOLD_MARGIN)
source $::env(CROSSTALK_HOOK_TCL)
crosstalk_repair_begin
repair_electrical -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
source flow/common/hold_modes.tcl
repair_electrical -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
crosstalk_repair_end
unset_dont_touch $held_nets
unset_dont_touch $held_cells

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

# NETS TO ROUTE AGAIN
# The nets of every new, resized or moved cell, and of every released pin that the change
# connected elsewhere.
set touched [eco_touched_nets $block $before]
foreach inst [list $hrdata_flop $irq_flop] {
  lappend touched [pin_net $inst D]
}
set touched [lsort -unique $touched]
set out [open $reports/restart_done_nets.txt w]
foreach net $touched {
  puts $out [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $out
puts "restart_done: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/restart_done_congestion.rpt

# ROUTE
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_route -output_drc $reports/restart_done_drc.rpt -verbose 1
check_antennas -report_file $reports/restart_done_antenna.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/common/check_supply.tcl

source flow/common/save.tcl

# CELLS OF THE CHANGE
set out [open $reports/restart_done_cells.tsv w]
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

# TIMING ON EXTRACTED WIRES
extract_wires $::env(STAGE_OUT).spef
source flow/ccr_top/scenes.tcl
read_wires $::env(STAGE_OUT).spef
write_slacks $reports/restart_done_after.tsv
set ::env(STAGE_NAME) restart_done
source flow/common/report_stage.tcl
source flow/ccr_top/report_clocks.tcl
