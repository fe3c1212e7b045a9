set block [ord::get_db_block]

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "no row starts at y = [ord::dbu_to_microns $y] um"
}

# QUADRANTS
# The south row is mirrored about the x axis (MX), the north row R0, as the plan gives them.
set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "ccr_quadrant"} {
    continue
  }
  if {![info exists quadrant_place($name)]} {
    error "the floorplan has no place for quadrant $name"
  }
  lassign $quadrant_place($name) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [array size quadrant_place]} {
  error "placed $placed quadrants of [array size quadrant_place]"
}

# FIFO SRAMS
set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists fifo_place($name)]} {
    continue
  }
  lassign $fifo_place($name) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [array size fifo_place]} {
  error "placed $placed FIFO SRAMs of [array size fifo_place]"
}

# CHANNEL BLOCKAGES
# Global placement would fill the channels with logic from the strip and choke their mouths.
# Soft blockages keep it out and leave the rows to the clock
# branch and to repair buffers.
foreach box $channel_boxes {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# ROOT GATES AND QUADRANT RESET SYNCHRONIZERS
# Each root gate is the driver of its quadrant's gclk pin, and sits centred over that pin in its
# band. The gclk_q synchronizer and its release gate go in the next row out from the quadrant
# (sync_row_step: up in the north band, down in the south band), so that the tree can balance
# them with the quadrant's own leaves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach name [array names root_gate_site] {
  set quadrant [$block findInst $name]
  lassign [lmap value $root_gate_site($name) {ord::microns_to_dbu $value}] x y

  set gate [driver_of [$quadrant findITerm gclk]]
  set release [driver_of [$quadrant findITerm rst_n]]
  if {$gate eq "" || [$gate findITerm GCLK] eq "NULL" || $release eq ""} {
    error "no root gate or reset synchronizer drives $name"
  }
  set sync $release
  if {![[$release getMaster] isSequential]} {
    foreach iterm [$release getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set candidate [driver_of $iterm]
        if {$candidate ne "" && [[$candidate getMaster] isSequential]} {
          set sync $candidate
        }
      }
    }
  }
  if {![[$sync getMaster] isSequential]} {
    error "no synchronizer flop behind $name/rst_n"
  }
  set meta [driver_of [$sync findITerm D]]
  if {$meta eq "" || ![[$meta getMaster] isSequential]} {
    error "no first synchronizer stage ahead of [$sync getName]"
  }

  set width [[$gate getMaster] getWidth]
  set gate_x [expr {($x - $width / 2) / $site_width * $site_width}]
  $gate setOrient [row_orient $block $y]
  $gate setLocation $gate_x $y
  $gate setPlacementStatus FIRM

  set row_y [expr {$y + $sync_row_step($name) * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set cells [list $meta $sync]
  if {$release ne $sync} {
    lappend cells $release
  }
  set cell_x $gate_x
  foreach cell $cells {
    $cell setOrient [row_orient $block $row_y]
    $cell setLocation $cell_x $row_y
    $cell setPlacementStatus FIRM
    set cell_x [expr {$cell_x + [[$cell getMaster] getWidth] + $site_width}]
  }
  puts "root gate [$gate getName] over $name/gclk, synchronizer [$meta getName] [$sync getName]"
}
