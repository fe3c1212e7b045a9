# CLOCK TRUNK OF THE DERIVATIVE IN A 2X2 OUTLINE (release 1.6)
# The procedures below are those of release 1.4's top's trunk (flow/ccr_top/clock_trunk.tcl), copied
# so that the released script stays as it was.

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

# Puts a cell with its centre near {x y} (dbu) on the row that holds y, on the site grid, or on
# the nearest row across x where a macro or its halo covers the point (the strip's FIFO SRAMs).
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row under [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um for [$inst getName]"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
  set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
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
# Quadrants west to east in each row; the north row is R0 and the south row mirrored.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_row {}
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccr_quadrant"} {
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    lappend north_row [list [[$inst getBBox] xMin] $inst]
  } else {
    lappend south_row [list [[$inst getBBox] xMin] $inst]
  }
}
set north_row [lmap item [lsort -integer -index 0 $north_row] {lindex $item 1}]
set south_row [lmap item [lsort -integer -index 0 $south_row] {lindex $item 1}]
if {[llength $north_row] != 2 || [llength $south_row] != 2} {
  error "expected two quadrants in each row, found [llength $north_row] and [llength $south_row]"
}
set quadrants [concat $north_row $south_row]
set north_band_bottom [[[lindex $north_row 0] getBBox] yMax]
set north_band_top [$core yMax]
set south_band_bottom [$core yMin]
set south_band_top [[[lindex $south_row 0] getBBox] yMin]
set strip_bottom [[[lindex $south_row 0] getBBox] yMax]
set strip_top [[[lindex $north_row 0] getBBox] yMin]
set channel_x [expr {([[[lindex $north_row 0] getBBox] xMax] + [[[lindex $north_row 1] getBBox] xMin]) / 2}]
set split_y [expr {($strip_bottom + $strip_top) / 2}]

set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# Rows of each band, counted from the die edge inwards: row taps, then the trunk line's first
# row, with the root gates and synchronizers on the rows next to the quadrants.
set north_tap_y [expr {$north_band_top - 5 * $row_height / 2}]
set north_sync_y [expr {$north_band_bottom + 5 * $row_height / 2}]
set south_tap_y [expr {$south_band_bottom + 5 * $row_height / 2}]
set south_sync_y [expr {$south_band_top - 5 * $row_height / 2}]

# ROOT GATES
# In the order of $quadrants: north-west, north-east, south-west, south-east.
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

set strip_loads [lmap iterm [loads_of $port_net] {
  if {$iterm in $gate_clocks || $iterm in $test_inputs} {
    continue
  }
  set iterm
}]

# SHARED LINE TO THE SPLIT
# clk_core enters at the north edge's centre and runs down the channel between the north
# quadrants to a split at the strip's centre. The delay that brings the leaves near the front
# end's launch (5.1 ns) lies on this line, in a run of delay cells ahead of the root driver at
# the split, so every pair of sinks shares it and the derates cost no skew.
set shared_stages [expr {int(ceil(double($north_band_top - $split_y) / $segment))}]
set shared_net $port_net
for {set stage 0} {$stage < $shared_stages} {incr stage} {
  set y [expr {$north_band_top - $row_height / 2 - $stage * ($north_band_top - $split_y) / $shared_stages}]
  set shared_net [add_buffer clk_shared_$stage $trunk_cell $shared_net $channel_x $y]
}
set root_y [expr {$split_y + 2 * $row_height}]
set root_net [add_buffer clk_root $::env(CLOCK_ROOT_CELL) $shared_net $channel_x $root_y]
dict set ::clock_line_inputs clk_root_line $shared_net
dict set ::clock_line_loads clk_root_line [list [[$block findInst clk_root_buf] findITerm A]]
build_line clk_root_line $delay_cell 1 $shared_net [list [[$block findInst clk_root_buf] findITerm A]] \
  [expr {$channel_x - 16 * $row_height}] [expr {$root_y + $row_height}] \
  [expr {$channel_x + 16 * $row_height}] [expr {$root_y + $row_height}]

# BRANCHES TO THE ROWS
# From the split, equal lines run up the north channel and down the south channel to a tap in
# each band, over the channel. Each tap lies midway between its row's two root gates, so all
# four gates sit at the same wire length from the root, and no branch is padded to match another.
# A tap drives about 1.6 mm of wire to its two gates, which a trunk buffer did with a 0.204 ns
# edge at the north gates on the sign-off extraction (run d5, over the slow corner's 0.22 ns less
# the 20 ps margin), so the taps are of the root driver's size.
set ::row_offset [expr {2 * $row_height}]
proc row_branch {side gates tap_y channel_x root_net start_y segment} {
  set gate_x [lmap gate $gates {expr {([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2}}]
  set tap_x [expr {([lindex $gate_x 0] + [lindex $gate_x 1]) / 2}]
  set net [add_buffer clk_${side}_drive $::env(CLOCK_TRUNK_CELL) $root_net $channel_x $start_y]
  set repeaters [expr {int(ceil(double(abs($tap_y - $start_y)) / $segment)) - 1}]
  for {set stage 1} {$stage <= $repeaters} {incr stage} {
    set y [expr {$start_y + $stage * ($tap_y - $start_y) / ($repeaters + 1)}]
    set net [add_buffer clk_${side}_$stage $::env(CLOCK_TRUNK_CELL) $net [expr {$channel_x + $::row_offset}] $y]
  }
  set net [add_buffer clk_${side}_tap $::env(CLOCK_ROOT_CELL) $net $tap_x $tap_y]
  move_loads [lmap gate $gates {$gate findITerm CLK}] $net
  return $repeaters
}
set north_repeaters [row_branch nrow [lrange $gates 0 1] $north_tap_y $channel_x $root_net \
  [expr {$split_y + 4 * $row_height}] $segment]
set south_repeaters [row_branch srow [lrange $gates 2 3] $south_tap_y $channel_x $root_net \
  [expr {$split_y - 4 * $row_height}] $segment]

# STRIP
# The strip's sinks hang below a tap at the split. The tap keeps the name of release 1.4's south
# strip tap, and the line ahead of it that of its line, so that the balance serves both tops: the
# line's length in stages is what balances the strip against the quadrant leaves.
set south_stages 1
set tap [odb::dbInst_create $block [$db findMaster $trunk_cell] clk_south_tap_buf]
place_near $tap [expr {$channel_x + 8 * $row_height}] $split_y
set tap_net [odb::dbNet_create $block clk_south_tap]
$tap_net setSigType CLOCK
[$tap findITerm X] connect $tap_net
lappend ::clock_trunk_cells $tap
lappend ::clock_trunk_nets $tap_net
move_loads $strip_loads $tap_net
dict set ::clock_line_inputs clk_south_line $root_net
dict set ::clock_line_loads clk_south_line [list [$tap findITerm A]]
build_line clk_south_line $trunk_cell $south_stages $root_net [list [$tap findITerm A]] \
  [expr {$channel_x + 2 * $row_height}] [expr {$split_y - $row_height}] \
  [expr {$channel_x + 12 * $row_height}] [expr {$split_y - $row_height}]

# TEST CLOCK BRANCH
# In shift the hclk and clk_rd trees hang below their muxes on clk_core. Their test inputs get
# a branch of their own from the split along the strip to each mux, which the balance lengthens
# until each tree lands with the quadrant leaves in shift too. A line keeps two stages at least
# (release 1.4's top: one stage left its driver a 0.25 ns edge).
set shift_y [expr {$split_y - 3 * $row_height}]
set shift_net [add_buffer clk_shift_drive $trunk_cell $root_net [expr {$channel_x - 4 * $row_height}] $shift_y]
foreach name {clk_shift_hclk_line clk_shift_rd_line} mux [list $hclk_mux $rd_mux] {
  set box [$mux getBBox]
  set mux_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set mux_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set direction [expr {$mux_x < $channel_x ? -1 : 1}]
  set stages [expr {max(2, int(ceil(double(abs($mux_x - $channel_x)) / $segment)))}]
  dict set ::clock_line_least $name $stages
  dict set ::clock_line_inputs $name $shift_net
  dict set ::clock_line_loads $name [list [$mux findITerm A1]]
  build_line $name $trunk_cell $stages $shift_net [list [$mux findITerm A1]] \
    [expr {$channel_x + $direction * 6 * $row_height}] $shift_y $mux_x $mux_y start
}

# ROOT GATE DRIVERS
# The scan clock gate comes in one size, so a trunk buffer beside each gate drives the
# quadrant's clock pin and the synchronizers.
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
  set sync_y [expr {[$quadrant getOrient] eq "R0" ? $north_sync_y : $south_sync_y}]
  set name clk_sync_[$quadrant getName]
  dict set ::clock_line_inputs $name $gclk_net
  dict set ::clock_line_loads $name $flops
  build_line $name $delay_cell 1 $gclk_net $flops [expr {$x - 20 * $row_height}] $sync_y \
    [expr {$x - 4 * $row_height}] $sync_y
}

# CLK_RD
# clk_rd enters on the east edge. Its registers are brought near the readout neighbour's own
# insertion by a line of delay cells between the port and the functional input of the test
# clock mux, whose length the balance sets; in shift the mux takes clk_core and the line is out
# of the path. The line sits beside the mux, where each delay cell drives a short wire that the
# placement estimate prices well (spread along 680 um from the port, run d3's latest register
# read 0.38 ns over the flow's mean on the sign-off extraction). Only where the mux lies more
# than two segments from the port (FIFO SRAMs in the middle span) does the line start at the
# port and step towards the mux, so that the wire from the east edge is its delay.
set rd_port [$block findBTerm $::env(READ_CLOCK_PORT)]
set rd_port_net [$rd_port getNet]
set rd_port_box [$rd_port getBBox]
set rd_mux_input [$rd_mux findITerm A0]
set mux_box [$rd_mux getBBox]
set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set mux_y [expr {[$mux_box yMin] + $row_height * 3 / 2}]
dict set ::clock_line_inputs clk_rd_line $rd_port_net
dict set ::clock_line_loads clk_rd_line [list $rd_mux_input]
set rd_reach [expr {[$rd_port_box xMin] - $mux_x}]
if {$rd_reach > 2 * $segment} {
  build_line clk_rd_line $delay_cell 1 $rd_port_net [list $rd_mux_input] \
    [expr {[$rd_port_box xMin] - 4 * $row_height}] [expr {([$rd_port_box yMin] + [$rd_port_box yMax]) / 2}] \
    $mux_x $mux_y start
} else {
  build_line clk_rd_line $delay_cell 1 $rd_port_net [list $rd_mux_input] \
    [expr {$mux_x + 2 * $row_height}] $mux_y [expr {$mux_x + 30 * $row_height}] $mux_y
}

puts "clock trunk: [llength $::clock_trunk_cells] cells, shared line of $shared_stages stages to the split at\
  ([format %.1f [ord::dbu_to_microns $channel_x]], [format %.1f [ord::dbu_to_microns $split_y]]),\
  north and south branches of $north_repeaters and $south_repeaters repeaters, taps at\
  [join [lmap name {clk_nrow_tap clk_srow_tap clk_south_tap} {
    set box [[$block findInst ${name}_buf] getBBox]
    format {%s (%.1f, %.1f)} $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
  }] {, }]"
