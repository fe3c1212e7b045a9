set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {microns} {
  ord::microns_to_dbu $microns
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set iterm
  }
}

# Puts a cell with its centre near {x y} (dbu) on the row that holds y, on the site grid.
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus PLACED
    return
  }
  error "no row under [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um for [$inst getName]"
}

# A buffer driven by $net whose output is a new, empty clock net of the same name.
proc add_buffer {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  if {$inst eq "NULL"} {
    error "cannot create ${name}_buf"
  }
  place_near $inst $x $y
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  lappend ::clock_trunk_cells $inst
  lappend ::clock_trunk_nets $out
  return $out
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A line of buffers from $net to $loads, spread evenly from {x0 y0} to {x1 y1} (dbu).
# A line spreads its stages from end to end, or with spread "start" from its first end in
# equal steps, the last stage driving one step to the loads.
proc build_line {name master count net loads x0 y0 x1 y1 {spread ends}} {
  for {set stage 0} {$stage < $count} {incr stage} {
    if {$spread eq "start"} {
      set share [expr {double($stage) / $count}]
    } else {
      set share [expr {$count > 1 ? double($stage) / ($count - 1) : 0.5}]
    }
    set x [expr {round($x0 + $share * ($x1 - $x0))}]
    set y [expr {round($y0 + $share * ($y1 - $y0))}]
    set net [add_buffer ${name}_$stage $master $net $x $y]
  }
  move_loads $loads $net
  dict set ::clock_lines $name [list $master $count $x0 $y0 $x1 $y1 $spread]
  return $net
}

# Takes a line out, joining its loads to the net ahead of it, and returns that net.
proc remove_line {name} {
  set block [ord::get_db_block]
  set count [lindex [dict get $::clock_lines $name] 1]
  if {$count == 0} {
    return [dict get $::clock_line_inputs $name]
  }
  set first [$block findInst ${name}_0_buf]
  set input [[$first findITerm A] getNet]
  set last_net [$block findNet ${name}_[expr {$count - 1}]]
  set loads [loads_of $last_net]
  foreach iterm $loads {
    $iterm disconnect
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set inst [$block findInst ${name}_${stage}_buf]
    set net [$block findNet ${name}_$stage]
    set ::clock_trunk_cells [lsearch -all -inline -not -exact $::clock_trunk_cells $inst]
    set ::clock_trunk_nets [lsearch -all -inline -not -exact $::clock_trunk_nets $net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  move_loads $loads $input
  return $input
}

proc rebuild_line {name count} {
  lassign [dict get $::clock_lines $name] master old x0 y0 x1 y1 spread
  set block [ord::get_db_block]
  if {$old > 0} {
    set loads [loads_of [$block findNet ${name}_[expr {$old - 1}]]]
  } else {
    set loads [dict get $::clock_line_loads $name]
  }
  set input [remove_line $name]
  build_line $name $master $count $input $loads $x0 $y0 $x1 $y1 $spread
}

set ::clock_trunk_cells {}
set ::clock_trunk_nets {}
set ::clock_lines {}
set ::clock_line_inputs {}
set ::clock_line_loads {}
set ::clock_line_least {}
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set delay_cell $::env(CLOCK_DELAY_CELL)
set segment [dbu $::env(CLOCK_TRUNK_SEGMENT)]

# FLOORPLAN BY QUERY
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set quadrants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccr_quadrant"} {
    lappend quadrants [list [[$inst getBBox] xMin] $inst]
  }
}
set quadrants [lmap item [lsort -integer -index 0 $quadrants] {lindex $item 1}]
if {[llength $quadrants] != 4} {
  error "found [llength $quadrants] quadrants"
}
set band_bottom [[[lindex $quadrants 0] getBBox] yMax]
set band_top [$core yMax]
set strip_top [[[lindex $quadrants 0] getBBox] yMin]
set channel_x [expr {([[[lindex $quadrants 1] getBBox] xMax] + [[[lindex $quadrants 2] getBBox] xMin]) / 2}]

set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# Rows of the north band, counted down from the top: root, branch drivers, trunk, sync lines.
set root_y [expr {$band_top - $row_height / 2}]
set driver_y [expr {$band_top - 3 * $row_height / 2}]
set trunk_y [expr {$band_top - 5 * $row_height / 2}]
set sync_y [expr {$band_bottom + 5 * $row_height / 2}]

# ROOT GATES
set gates {}
foreach quadrant $quadrants {
  set gate [driver_of [[$quadrant findITerm gclk] getNet]]
  if {$gate eq "" || [$gate findITerm GATE] eq "NULL"} {
    error "no root gate drives [$quadrant getName]/gclk"
  }
  lappend gates $gate
}
set gate_clocks [lmap gate $gates {$gate findITerm CLK}]
foreach iterm $gate_clocks {
  if {[$iterm getNet] ne $port_net} {
    error "root gate [[$iterm getInst] getName] is not on $::env(CLOCK_PORT)"
  }
}

# TEST CLOCK MUXES
proc clock_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [loads_of $net]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "A0"} {
    error "$port must feed only its test clock mux"
  }
  [lindex $loads 0] getInst
}
set hclk_mux [clock_mux $::env(BUS_CLOCK_PORT)]
set rd_mux [clock_mux $::env(READ_CLOCK_PORT)]
set test_inputs [list [$hclk_mux findITerm A1] [$rd_mux findITerm A1]]
foreach iterm $test_inputs {
  if {[$iterm getNet] ne $port_net} {
    error "test clock mux [[$iterm getInst] getName] does not take $::env(CLOCK_PORT)"
  }
}

set south_loads [lmap iterm [loads_of $port_net] {
  if {$iterm in $gate_clocks || $iterm in $test_inputs} {
    continue
  }
  set iterm
}]

# SHARED DRIVER STAGE
# The front end launches the events at the full insertion of 5.1 ns, so the leaves aim near
# it. The delay is put in a line ahead of the root driver, where both ends of every path share
# it and the derates cost no skew.
set root_net [add_buffer clk_root $::env(CLOCK_ROOT_CELL) $port_net $port_x $root_y]
dict set ::clock_line_inputs clk_root_line $port_net
dict set ::clock_line_loads clk_root_line [list [[$block findInst clk_root_buf] findITerm A]]
build_line clk_root_line $delay_cell 1 $port_net [list [[$block findInst clk_root_buf] findITerm A]] \
  [expr {$port_x - 16 * $row_height}] $root_y [expr {$port_x + 16 * $row_height}] $root_y

# TRUNK TO THE ROOT GATES
# Each half runs from the centre to a tap midway between its two gates, and the tap feeds both,
# so all four gates sit at the same wire length from the root.
foreach side {west east} pair {{0 1} {2 3}} {
  set side_gates [lmap index $pair {lindex $gates $index}]
  set gate_x [lmap gate $side_gates {expr {([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2}}]
  set tap_x [expr {([lindex $gate_x 0] + [lindex $gate_x 1]) / 2}]
  set direction [expr {$tap_x < $port_x ? -1 : 1}]
  set net [add_buffer clk_${side}_drive $trunk_cell $root_net [expr {$port_x + $direction * 4 * $row_height}] $driver_y]
  set repeaters [expr {int(ceil(double(abs($tap_x - $port_x)) / $segment)) - 1}]
  for {set stage 1} {$stage <= $repeaters} {incr stage} {
    set x [expr {$port_x + $stage * ($tap_x - $port_x) / ($repeaters + 1)}]
    set net [add_buffer clk_${side}_$stage $trunk_cell $net $x $trunk_y]
  }
  set net [add_buffer clk_${side}_tap $trunk_cell $net $tap_x $trunk_y]
  move_loads [lmap gate $side_gates {$gate findITerm CLK}] $net
}

# SOUTH BRANCH
# It runs down the channel between the middle quadrants to a tap below the channel's mouth.
# The line's length in stages is what balances the south strip against the quadrant leaves.
set south_net [add_buffer clk_south_drive $trunk_cell $root_net $channel_x $driver_y]
set tap [odb::dbInst_create $block [$db findMaster $trunk_cell] clk_south_tap_buf]
place_near $tap $channel_x [expr {$strip_top - 3 * $row_height / 2}]
set tap_net [odb::dbNet_create $block clk_south_tap]
$tap_net setSigType CLOCK
[$tap findITerm X] connect $tap_net
lappend ::clock_trunk_cells $tap
lappend ::clock_trunk_nets $tap_net
move_loads $south_loads $tap_net
set south_stages [expr {int(ceil(double($band_bottom - $strip_top) / $segment))}]
dict set ::clock_line_inputs clk_south_line $south_net
dict set ::clock_line_loads clk_south_line [list [$tap findITerm A]]
build_line clk_south_line $trunk_cell $south_stages $south_net [list [$tap findITerm A]] \
  $channel_x [expr {$band_bottom - $row_height / 2}] $channel_x [expr {$strip_top + $row_height / 2}]

# TEST CLOCK BRANCH
# In shift the hclk and clk_rd trees hang below their muxes on clk_core. The muxes' test
# inputs get a branch of their own, down the channel beside the south line and then along the
# strip to each mux. The balance sets each mux's line so that its tree lands with the south
# strip in shift too.
set shift_net [add_buffer clk_shift_drive $trunk_cell $root_net [expr {$channel_x + 4 * $row_height}] $driver_y]
set shift_y [expr {$strip_top - 7 * $row_height / 2}]
for {set stage 0} {$stage < $south_stages} {incr stage} {
  set y [expr {$band_bottom - (2 * $stage + 1) * ($band_bottom - $strip_top) / (2 * $south_stages)}]
  set shift_net [add_buffer clk_shift_$stage $trunk_cell $shift_net $channel_x $y]
}
# One driver feeds both lines, so each line starts beside it and steps towards its mux; a
# line of one stage in the middle left that driver 1.6 mm of wire and a 0.25 ns edge, and one
# stage at the start a 0.23 ns edge at the mux, so a line keeps two stages at least.
foreach name {clk_shift_hclk_line clk_shift_rd_line} mux [list $hclk_mux $rd_mux] {
  set box [$mux getBBox]
  set mux_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set direction [expr {$mux_x < $channel_x ? -1 : 1}]
  set stages [expr {max(2, int(ceil(double(abs($mux_x - $channel_x)) / $segment)))}]
  dict set ::clock_line_least $name $stages
  dict set ::clock_line_inputs $name $shift_net
  dict set ::clock_line_loads $name [list [$mux findITerm A1]]
  build_line $name $trunk_cell $stages $shift_net [list [$mux findITerm A1]] \
    [expr {$channel_x + $direction * 6 * $row_height}] $shift_y $mux_x $shift_y start
}

# ROOT GATE DRIVERS
# The scan clock gate comes in one size, which gave the quadrant's clock pin a 0.36 ns edge at
# the slow corner, so a trunk buffer beside each gate drives the pin and the synchronizers.
foreach gate $gates quadrant $quadrants {
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads [loads_of $gate_net]
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set drive_net [add_buffer clk_gate_[$quadrant getName] $trunk_cell $gate_net $x $y]
  move_loads $loads $drive_net
  lappend ::clock_trunk_nets $gate_net
}

# QUADRANT RESET SYNCHRONIZERS
# Their clock leaves the gate driver through a line of small buffers, which the balance
# lengthens until they tick with the quadrant's own leaves.
foreach gate $gates quadrant $quadrants {
  set gclk_net [[$quadrant findITerm gclk] getNet]
  set quadrant_pin [$quadrant findITerm gclk]
  set flops [lmap iterm [loads_of $gclk_net] {
    if {$iterm eq $quadrant_pin} {
      continue
    }
    set iterm
  }]
  if {[llength $flops] != 2} {
    error "expected the two synchronizer flops on [$gclk_net getName], found [llength $flops]"
  }
  set x [expr {([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2}]
  set name clk_sync_[$quadrant getName]
  dict set ::clock_line_inputs $name $gclk_net
  dict set ::clock_line_loads $name $flops
  build_line $name $delay_cell 1 $gclk_net $flops [expr {$x - 20 * $row_height}] $sync_y \
    [expr {$x - 4 * $row_height}] $sync_y
}

# CLK_RD DELAY
# clk_rd reaches its registers near the neighbour's own insertion, so a line of buffers sits
# between the port and the functional input of its test clock mux. In shift the mux takes
# clk_core and the line is out of the path.
set rd_port_net [[$block findBTerm $::env(READ_CLOCK_PORT)] getNet]
set rd_mux_input [$rd_mux findITerm A0]
set mux_box [$rd_mux getBBox]
set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set mux_y [expr {[$mux_box yMin] + $row_height * 3 / 2}]
dict set ::clock_line_inputs clk_rd_line $rd_port_net
dict set ::clock_line_loads clk_rd_line [list $rd_mux_input]
build_line clk_rd_line $delay_cell 1 $rd_port_net [list $rd_mux_input] \
  [expr {$mux_x + 2 * $row_height}] $mux_y [expr {$mux_x + 30 * $row_height}] $mux_y

# Part of that delay sits behind the mux, in front of the builder's tree, so that the far FIFO
# SRAM's own line from the mux output (cts.tcl) reaches it about when the tree reaches the
# registers.
set rd_mux_net [[$rd_mux findITerm X] getNet]
set rd_tree_root [build_line clk_rd_tree_line $delay_cell $::env(READ_CLOCK_TREE_STAGES) $rd_mux_net \
  [loads_of $rd_mux_net] [expr {$mux_x + 2 * $row_height}] [expr {$mux_y + 2 * $row_height}] \
  [expr {$mux_x + 12 * $row_height}] [expr {$mux_y + 2 * $row_height}]]

puts "clock trunk: [llength $::clock_trunk_cells] cells, south line of $south_stages stages, taps at\
  [join [lmap name {clk_west_tap clk_east_tap clk_south_tap} {
    set box [[$block findInst ${name}_buf] getBBox]
    format {%s (%.1f, %.1f)} $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
  }] {, }]"
