# SPARE CELLS
# Clusters of spare gates and flops for a later metal-only change, placed on the grid of the
# level's spare map (SPARE_MAP). Every place is found by query: rows and core from the
# database, macros and blockages as obstacles, the map's regions and exclusions as given.
# The stage runs after tie sharing and before port buffering and repair.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height 3.78
set site_width 0.48

# MAP
set map_regions {}
set map_excludes {}
set map_pitch 0
set clock_cell ""
set map_file [open $::env(SPARE_MAP)]
foreach line [split [read $map_file] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    pitch { set map_pitch [lindex $line 1] }
    clock_cell { set clock_cell [lindex $line 1] }
    region { lappend map_regions [lrange $line 1 end] }
    exclude { lappend map_excludes [lrange $line 1 end] }
    parent_reach - clusters { }
    default { error "spare map: unknown line '$line'" }
  }
}
close $map_file
if {$map_pitch <= 0 || [llength $map_regions] == 0 || $clock_cell eq ""} {
  error "spare map $::env(SPARE_MAP) gives no pitch, region or clock cell"
}

# CLUSTER MIX
# role master; the flops and the clock driver make a full cluster
set gate_mix {
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
  mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_2
}
set full_mix [concat $gate_mix [list flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 clock $clock_cell]]

proc spare_inputs {mix} {
  set count 0
  foreach {role master} $mix {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
  }
  return $count
}

# The cluster's cells with its ties, which follow the gates so that gates and ties fill one row
# and the flops with the clock cell the other
proc cluster_cells {mix} {
  set ties [expr {int(ceil([spare_inputs $mix] / double($::env(TIE_MAX_FANOUT))))}]
  set cells {}
  set placed_ties 0
  foreach {role master} $mix {
    if {!$placed_ties && [string match flop* $role]} {
      for {set tie 0} {$tie < $ties} {incr tie} {
        lappend cells tie$tie $::env(SPARE_TIE_CELL)
      }
      set placed_ties 1
    }
    lappend cells $role $master
  }
  if {!$placed_ties} {
    for {set tie 0} {$tie < $ties} {incr tie} {
      lappend cells tie$tie $::env(SPARE_TIE_CELL)
    }
  }
  return $cells
}

# Cells packed left to right into rows of the narrowest width that takes them in two rows:
# a list of role, master, offset and row, and the width
proc pack {cells} {
  set total 0
  foreach {role master} $cells {
    set total [expr {$total + [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]}]
  }
  set width [expr {ceil($total / 2.0 / $::site_width) * $::site_width}]
  while 1 {
    set places {}
    set x 0.0
    set row 0
    foreach {role master} $cells {
      set cell_width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
      if {$x + $cell_width > $width + 1e-6} {
        set x 0.0
        incr row
      }
      lappend places [list $role $master $x $row]
      set x [expr {$x + $cell_width}]
    }
    if {$row < 2} {
      return [list $places $width]
    }
    set width [expr {$width + $::site_width}]
  }
}

# OBSTACLES
# Macros with their clearance, placement blockages and the map's exclusions
set clearance $::env(SPARE_MACRO_CLEARANCE)
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[ord::dbu_to_microns [$box xMin]] - $clearance}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $clearance}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $clearance}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
foreach box $map_excludes {
  lappend obstacles $box
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_is_free {box} {
  foreach obstacle $::obstacles {
    if {[boxes_overlap $box $obstacle]} {
      return 0
    }
  }
  return 1
}

# ROWS
# Orientation of each row by its height, and the core's extent
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# PLACES
# Each region of kind full or gates gets an even grid of points no farther apart than the
# pitch. A cluster goes to the free place nearest its point, inside its region and the core.
proc find_place {point region_box width} {
  lassign $point px py
  lassign $region_box rx0 ry0 rx1 ry1
  lassign $::core_box cx0 cy0 cx1 cy1
  set height [expr {2 * $::row_height}]
  set reach [expr {$::map_pitch / 2.0}]
  set candidates {}
  for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $::row_height}]} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + 4 * $::site_width}]} {
      lappend candidates [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate -> dx dy
    set x [expr {$cx0 + round(($px + $dx - $width / 2.0 - $cx0) / $::site_width) * $::site_width}]
    set y [expr {$cy0 + round(($py + $dy - $::row_height - $cy0) / $::row_height) * $::row_height}]
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$x < max($rx0, $cx0) || $y < max($ry0, $cy0) || $x + $width > min($rx1, $cx1) || $y + $height > min($ry1, $cy1)} {
      continue
    }
    if {[box_is_free $box]} {
      return $box
    }
  }
  return {}
}

# CLUSTERS
# A cluster's cells stand side by side on free sites and are FIRM, so that legalization moves
# the other cells around them and no spare drifts into an exclusion.
proc make_cluster {id places box} {
  set block [ord::get_db_block]
  lassign $box x0 y0
  set cells {}
  set inputs {}
  foreach place $places {
    lassign $place role master_name offset row
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${id}_$role]
    set row_y [ord::microns_to_dbu [expr {$y0 + $row * $::row_height}]]
    $inst setOrient [expr {[dict exists $::row_orient $row_y] ? [dict get $::row_orient $row_y] : "R0"}]
    $inst setLocation [ord::microns_to_dbu [expr {$x0 + $offset}]] $row_y
    $inst setPlacementStatus FIRM
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }

  # Every input on one of the cluster's own ties, at most TIE_MAX_FANOUT each, in turn. A net
  # may not share an instance's name in the netlist, so tie<k> drives the net low<k>.
  set tie_nets {}
  foreach tie $cells {
    if {[regexp "^spare_${id}_tie(\\d+)$" [$tie getName] -> number]} {
      set net [odb::dbNet_create $block spare_${id}_low$number]
      [$tie findITerm L_LO] connect $net
      lappend tie_nets $net
    }
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $tie_nets [expr {$index % [llength $tie_nets]}]]
    incr index
  }
  return [list $cells $tie_nets]
}

set spare_cells {}
set spare_nets {}
set clusters {full 0 gates 0}
set placed_boxes {}
set area 0.0
foreach region $map_regions {
  lassign $region name kind x0 y0 x1 y1
  if {$kind eq "none"} {
    continue
  }
  if {$kind ni {full gates}} {
    error "spare map: region $name has kind $kind"
  }
  lassign [pack [cluster_cells [expr {$kind eq "full" ? $full_mix : $gate_mix}]]] places width
  set columns [expr {max(1, round(double($x1 - $x0) / $map_pitch))}]
  set lines [expr {max(1, round(double($y1 - $y0) / $map_pitch))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set point [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                      [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
      set box [find_place $point [list $x0 $y0 $x1 $y1] $width]
      if {$box eq {}} {
        puts "spare cluster: no free place near ($point) in region $name"
        continue
      }
      set number [expr {[dict get $clusters full] + [dict get $clusters gates]}]
      set id [format "%s%02d" [expr {$kind eq "full" ? "c" : "g"}] $number]
      dict incr clusters $kind
      lassign [make_cluster $id $places $box] cells nets
      lappend spare_cells {*}$cells
      lappend spare_nets {*}$nets
      # clusters keep a row's height and some sites apart
      lassign $box bx0 by0 bx1 by1
      lappend obstacles [list [expr {$bx0 - 5}] [expr {$by0 - $row_height}] [expr {$bx1 + 5}] [expr {$by1 + $row_height}]]
      puts [format "spare cluster %s (%s, region %s) at %.2f %.2f" $id $kind $name $bx0 $by0]
    }
  }
}
foreach inst $spare_cells {
  set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}
puts [format "spare clusters: %d full, %d gate-only, %d cells, %.0f um2" [dict get $clusters full] \
  [dict get $clusters gates] [llength $spare_cells] $area]

# TIED FLOPS
# The flow's unclocked-pin gate exempts exactly these clock pins: spare flops whose every input
# is on a spare tie net.
set tied_file [open $::env(REPORTS_DIR)/spare_flops.rpt w]
foreach inst $spare_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [lsearch -exact $spare_nets $net] < 0} {
        set tied 0
      }
    }
  }
  if {$tied} {
    puts $tied_file "[$inst getName]/CLK"
  }
}
close $tied_file

# SUPPLY AND PROTECTION
# Supplies first, because the supply connection skips a dont_touch cell. The flops stay free,
# since a dont_touch flop stops the tree builder.
global_connect
source flow/common/spare_protect.tcl
