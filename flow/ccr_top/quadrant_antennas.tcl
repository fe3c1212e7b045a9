# ANTENNA CELLS AT THE QUADRANT EDGE
# The quadrant's abstract has no antenna figures, so the router cannot see the gates inside
# it that a top wire charges, nor the wire inside that charges a top gate. A diode goes beside
# each quadrant input pin, and beside each top cell that a quadrant output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc add_diode {kind net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $::diode_master antenna_quadrant_${kind}_[incr ::diodes]]
  place_near $diode $x $y
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}

# Puts a cell with its centre near {x y} (dbu) on the row that holds y, or on the nearest row.
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row at x = [ord::dbu_to_microns $x] um for [$inst getName]"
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

set diodes 0
set inputs 0
set outputs 0
foreach quadrant [$block getInsts] {
  if {[[$quadrant getMaster] getName] ne "ccr_quadrant"} {
    continue
  }
  set quadrant_box [$quadrant getBBox]
  foreach iterm [$quadrant getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      # Just outside the edge that the pin lies on.
      if {[$pin_box yMax] >= [$quadrant_box yMax]} {
        set y [expr {[$quadrant_box yMax] + $row_height / 2}]
      } else {
        set y [expr {[$quadrant_box yMin] - $row_height / 2}]
      }
      add_diode in $net $pin_x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$load eq $iterm || ![$load isInputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        lassign [$cell getLocation] x y
        add_diode out $net $x [expr {$y + $row_height / 2}]
        incr outputs
      }
    }
  }
}
puts "quadrant antennas: $inputs diodes at quadrant inputs, $outputs beside cells that quadrant outputs drive"
