set ::SCAN_EN 0
source flow/common/open.tcl
source flow/common/extract_wires.tcl
source $::env(CROSSTALK_HOOK_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/ccr_top/route_adjust.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# EXTRACTED WIRES
# The SDC is read again once the wires are extracted, so that the port budgets count from
# the routed tree.
extract_wires $::env(STAGE_OUT)_before.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Port drivers and loads of the SDC reach the wires only when these are read after them
read_wires $::env(STAGE_OUT)_before.spef

# CELLS BEFORE THE ECO
source flow/common/eco_nets.tcl
set before [eco_snapshot $block]

# REPAIR
# The ECO repairs under the router's crosstalk terms, so that every end keeps its slack once
# the crosstalk delta is taken off. Those terms already hold what neighbours take from hold,
# so the hold margin is the smaller one kept for them. Padding of narrowly met ends added about 700 delay cells on
# the event inputs here and left their flat hold where it was, so only ends short of the
# margin are repaired.
set ::env(HOLD_NARROW_PADDING) 0
set ::env(HOLD_SLACK_MARGIN) $::env(CROSSTALK_HOLD_MARGIN)
set ::env(HOLD_MODE_MARGIN) $::env(CROSSTALK_HOLD_MARGIN)
crosstalk_repair_begin
remove_fillers
global_route -start_incremental
repair_electrical -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
source flow/common/hold_modes.tcl
# Setup repair can leave a small buffer on a long net just over the 300 fF limit, so loads
# are repaired again.
repair_electrical -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
crosstalk_repair_end

# Cells that the repair left alone are locked, so that legalizing moves only new and resized
# cells and the routes of the rest stay valid. The nets of every changed cell are routed again.
# Cells inside a box of {xmin ymin xmax ymax} (dbu) of free are left free to make room.
proc route_changes {block before reports {free {}}} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $free {
      lassign $box xmin ymin xmax ymax
      if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
        set inside 1
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && !$inside
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [eco_touched_nets $block $before]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt
}

route_changes $block $before $reports

# SECOND ROUND
# The repair sees the wires of the nets that it makes only as estimates. Where a routed one
# still breaks the slew or load limit (0.52 ns on a 0.5 ns limit in one run, on a net to a
# buffer that the repair had put 110 um from a weak driver), a buffer is put right beside the
# driver on the extracted wires, and only those nets are routed again. The cells around the
# driver make room, since legalizing among locked cells took the buffer 90 um away. A repair of
# the whole design at this point buffered other nets without regard to timing.
extract_wires $::env(STAGE_OUT)_round.spef
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
set slow_nets {}
foreach line [split $violators "\n"] {
  if {[regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    dict set slow_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
  }
}
puts "eco: [dict size $slow_nets] nets over the slew or load limit on the routed wires"
if {[dict size $slow_nets]} {
  set before [eco_snapshot $block]
  set room [ord::microns_to_dbu 10]
  set free {}
  global_route -start_incremental
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name eco_slew -net_name eco_slew \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend free [list [expr {$x - $room}] [expr {$y - $room}] [expr {$x + $room}] [expr {$y + $room}]]
  }
  route_changes $block $before $reports $free
}

# CROSSTALK ROUND
# Under the crosstalk terms the repair gives a late net a rule that keeps the next tracks free,
# which only a new route makes real. Ends still short of the ECO's setup margin under those
# terms on the extracted wires are repaired once more, and every net that took a rule or whose
# cells changed is routed again.
if {$::env(ECO_CROSSTALK_ROUND)} {
  extract_wires $::env(STAGE_OUT)_crosstalk.spef
  set rules {}
  foreach net [$block getNets] {
    dict set rules [$net getName] [$net getNonDefaultRule]
  }
  set before [eco_snapshot $block]
  crosstalk_repair_begin
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  crosstalk_repair_end
  set spaced 0
  foreach net [$block getNets] {
    if {[dict exists $rules [$net getName]] && [dict get $rules [$net getName]] ne [$net getNonDefaultRule]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr spaced
    }
  }
  puts "eco: $spaced nets took a spacing rule in the crosstalk round"
  route_changes $block $before $reports
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source flow/common/check_supply.tcl

source flow/common/save.tcl

# REPORTS ON EXTRACTED WIRES
extract_wires $::env(STAGE_OUT).spef
source flow/ccr_top/scenes.tcl
read_wires $::env(STAGE_OUT).spef
source flow/common/report_stage.tcl
source flow/ccr_top/report_clocks.tcl
