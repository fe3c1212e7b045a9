# TIE SHARING
# The floorplan gives every constant input a tie cell of its own. Once global placement has put
# the cells in their places, the loads of each tie polarity are gathered into groups of at most
# TIE_MAX_FANOUT pins that lie side by side, and each group keeps one tie cell:
# - pins of a block (an SRAM) are grouped along the edge they sit on, one block at a time, so a
#   tie net never leaves the side of the block where its pins are;
# - pins of standard cells are grouped inside square bins of TIE_BIN um, which are far smaller
#   than an SRAM row, so no tie net spans one.
# The kept tie is the one nearest the middle of its group, moved to the group's middle along the
# edge; detailed placement legalizes it. scripts/check_ties.py checks the result on the layout.
set block [ord::get_db_block]
set max_fanout $::env(TIE_MAX_FANOUT)
set bin [ord::microns_to_dbu $::env(TIE_BIN)]

proc tie_share_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tie cell [$inst getName] has no output"
}

proc tie_share_pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# TIES AND THEIR LOADS
# groups: key -> list of {along across iterm tie}
set groups {}
set ties_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  incr ties_before
  set net [[tie_share_output $inst] getNet]
  if {$net eq "NULL"} {
    error "tie cell [$inst getName] drives no net"
  }
  if {[llength [$net getBTerms]] > 0} {
    error "tie cell [$inst getName] drives the port net [$net getName]"
  }
  set polarity [$master getName]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    lassign [tie_share_pin_xy $load] x y
    if {[[$load_inst getMaster] isBlock]} {
      # the side of the block that the pin lies on
      set box [$load_inst getBBox]
      set edges [list \
        [list south [expr {$y - [$box yMin]}] $x] [list north [expr {[$box yMax] - $y}] $x] \
        [list west [expr {$x - [$box xMin]}] $y] [list east [expr {[$box xMax] - $x}] $y]]
      lassign [lindex [lsort -integer -index 1 $edges] 0] side -> along
      set key [list $polarity block [$load_inst getName] $side]
    } else {
      set key [list $polarity cells [expr {$x / $bin}] [expr {$y / $bin}]]
      set along $x
    }
    dict lappend groups $key [list $along $y $load $inst]
  }
}

# GROUPS OF AT MOST max_fanout PINS
set kept 0
set removed 0
set created 0
set used {}
foreach key [lsort [dict keys $groups]] {
  set pins [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $key]]]
  set count [llength $pins]
  set parts [expr {($count + $max_fanout - 1) / $max_fanout}]
  for {set part 0} {$part < $parts} {incr part} {
    # parts of equal size, in order along the edge
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set group [lrange $pins $first $last]
    set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    # the tie nearest the middle of the group stays, and serves no other group
    set best ""
    set best_distance 0
    foreach pin $group {
      set tie [lindex $pin 3]
      if {[dict exists $used $tie]} {
        continue
      }
      lassign [$tie getLocation] tx ty
      set distance [expr {abs($tx - $middle) + abs($ty - [lindex $pin 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tie
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      # a tie that drove several groups serves the first; the others get a new one
      set master [[ord::get_db] findMaster [lindex $key 0]]
      set best [odb::dbInst_create $block $master "tie_share_$kept"]
      set new_net [odb::dbNet_create $block "tie_share_${kept}_net"]
      [tie_share_output $best] connect $new_net
      lassign [[lindex $group 0 3] getLocation] tx ty
      $best setLocation $tx $ty
      $best setPlacementStatus PLACED
      incr created
    }
    dict set used $best 1
    set tie_net [[tie_share_output $best] getNet]
    foreach pin $group {
      set load [lindex $pin 2]
      if {[$load getNet] ne $tie_net} {
        $load disconnect
        $load connect $tie_net
      }
    }
    lassign [$best getLocation] tx ty
    set key_side [lindex $key 3]
    if {[lindex $key 1] eq "block" && $key_side in {west east}} {
      $best setLocation $tx $middle
    } else {
      $best setLocation $middle $ty
    }
    incr kept
  }
}

# TIES LEFT WITHOUT A LOAD
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [tie_share_output $inst]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1} {
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
# Repair would part a shared tie again, one load each, so the shared ones are kept as built.
foreach tie [dict keys $used] {
  $tie setDoNotTouch 1
  [[tie_share_output $tie] getNet] setDoNotTouch 1
}
if {$kept + $removed != $ties_before + $created} {
  error "tie sharing kept $kept and removed $removed of $ties_before tie cells"
}
puts "tie sharing: $ties_before tie cells before, $kept after ($created new, $removed removed), at most $max_fanout pins each"
