set_thread_count $::env(NUM_CORES)
read_db $::env(STAGE_IN_DB)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set eco_layers $::env(ECO_LAYERS)
set eco_top_layer [lindex [split $eco_layers -] 1]

# QUERIES
# Names are compared without the escapes that the database keeps in bus indices.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc inst {name} {
  if {![dict exists $::instances $name]} {
    error "eco: no instance $name"
  }
  return [dict get $::instances $name]
}

# A register's cell is its RTL name followed by the kind of flop that synthesis made of it.
proc reg {name} {
  set matches {}
  dict for {cell inst} $::instances {
    if {[string equal -length [string length "$name\$"] "$name\$" $cell]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: [llength $matches] flops named $name"
  }
  return [lindex $matches 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  format "%.2f %.2f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# ROUTING LEVELS OF A NET'S WIRE
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach layer [list [[$shape getTechVia] getBottomLayer] [[$shape getTechVia] getTopLayer]] {
        dict set layers [$layer getRoutingLevel] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getRoutingLevel] 1
    }
  }
  return [dict keys $layers]
}

set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]

# PINS BEFORE THE CHANGE
set new_nets {}
set tap_pins [dict create]
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

# EDITS
# Every edit moves one pin onto another net and is written to the change list. Spares and
# their tie nets are dont_touch since the place stage, which the edit lifts for them alone.
set changes [open $reports/eco_changes.tsv w]
puts $changes "instance\tmaster\tx_um\ty_um\tpin\tnet_before\tnet_after"

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name ""
  if {$old ne "NULL"} {
    set old_name [$old getName]
    if {$old eq $net} {
      error "eco: [$inst getName]/$pin is on [$net getName] already"
    }
    $old setDoNotTouch false
    $inst setDoNotTouch false
    $iterm disconnect
  }
  $inst setDoNotTouch false
  $iterm connect $net
  if {[string match spare_* [$inst getName]]} {
    dict set ::used_spares [$inst getName] 1
  }
  puts $::changes "[$inst getName]\t[[$inst getMaster] getName]\t[join [location $inst] \t]\t$pin\t$old_name\t[$net getName]"
}

set used_spares [dict create]
global_route -start_incremental
source $::env(ECO_EDITS)
close $changes
set out [open $reports/eco_spares.txt w]
puts $out [join [lsort [dict keys $used_spares]] \n]
close $out
puts "eco: [dict size $used_spares] spare cells used"

# NETS OF THE CHANGE
# A changed net whose wire lies within the ECO's layers is routed again whole, and so are new
# nets. A net with wire above them may only gain pins, and keeps its wire: the new pins and
# a pin of the net form a branch, routed on its own and joined to the net when the wiring is
# spliced.
set routed {}
set branched {}
set nets_out [open $reports/eco_nets.tsv w]
puts $nets_out "net\tkind\tbranch\ttap\tpins_added\tpins_removed"
foreach net [$block getNets] {
  set name [$net getName]
  set after [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  if {$net in $new_nets} {
    lappend routed $net
    puts $nets_out "$name\tnew\t\t\t[llength $after]\t0"
    continue
  }
  set before [dict get $pins_before $name]
  set added [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
  set removed [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
  if {[llength $added] == 0 && [llength $removed] == 0} {
    continue
  }
  set above [llength [lmap level [wire_layers $net] {expr {$level > $top_level ? $level : [continue]}}]]
  if {[llength $removed] > 0 && $above > 0} {
    error "eco: $name loses a pin and has wire above $eco_top_layer"
  }
  if {$above == 0} {
    lappend routed $net
    puts $nets_out "$name\trerouted\t\t\t[llength $added]\t[llength $removed]"
    continue
  }

  # the tap: the net's driver, whose output pin has room for a second way in, unless the
  # edits name another pin of the net
  set tap ""
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $tap_pins $name] ? $pin eq [dict get $tap_pins $name] : [$iterm isOutputSignal]} {
      set tap $iterm
    }
  }
  if {$tap eq ""} {
    error "eco: $name has no pin of its own to branch from"
  }
  set branch [odb::dbNet_create $block "eco_branch_[llength $branched]"]
  $branch setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$iterm eq $tap || $pin in $added} {
      [$iterm getInst] setDoNotTouch false
      $net setDoNotTouch false
      $iterm disconnect
      $iterm connect $branch
    }
  }
  set tap_pin "[[$tap getInst] getName]/[[$tap getMTerm] getName]"
  lappend branched [list $net $branch $tap_pin]
  lappend routed $branch
  puts $nets_out "$name\tbranched\t[$branch getName]\t$tap_pin\t[llength $added]\t0"
}
# The tie nets of every cluster that gives a cell to the change are routed again as well, so
# that the router can move their wires off the pins of the cells that the change uses.
set used_clusters {}
foreach net $routed {
  foreach iterm [$net getITerms] {
    if {[regexp {^spare_([cg]\d+)_} [[$iterm getInst] getName] -> cluster]} {
      dict set used_clusters $cluster 1
    }
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_([cg]\d+)_low\d+$} [$net getName] -> cluster] && [dict exists $used_clusters $cluster]
      && $net ni $routed} {
    foreach level [wire_layers $net] {
      if {$level > $top_level} {
        error "eco: [$net getName] has wire above $eco_top_layer"
      }
    }
    $net setDoNotTouch false
    lappend routed $net
    puts $nets_out "[$net getName]\trerouted\t\t\t0\t0"
  }
}
close $nets_out
puts "eco: [llength $new_nets] new nets, [expr {[llength $routed] - [llength $new_nets] - [llength $branched]}] routed again, [llength $branched] branched"

# HELD WIRES
# Every other net is made special, with its wire copied shape by shape, so that the router
# treats it as fixed metal and moves none of it. The branched nets are held the same way.
# The Metal1 wire of a branched net on its tap pin is left out of the copy, so that the router
# can reach the pin. Its vias stay, so that the branch keeps its spacing to them. The released
# wire keeps every shape, and the branch lands beside them on the same pin.
set tap_boxes [dict create]
foreach entry $branched {
  lassign $entry net branch tap_pin
  lassign [split $tap_pin /] tap_inst tap_term
  set box [[[$block findInst $tap_inst] findITerm $tap_term] getBBox]
  dict set tap_boxes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set metal1 [[ord::get_db_tech] findLayer Metal1]

proc on_tap {box shape} {
  lassign $box x0 y0 x1 y1
  expr {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0}
}

set held {}
set left_out 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {$net in $routed || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set tap_box ""
  if {[dict exists $tap_boxes [$net getName]]} {
    set tap_box [dict get $tap_boxes [$net getName]]
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {$tap_box ne "" && ![$shape isVia] && [$shape getTechLayer] eq $metal1 && [on_tap $tap_box $shape]} {
      incr left_out
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held, $left_out shapes on tap pins left out of them"

# ROUTE
foreach net $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_net_routing -layers $eco_layers [lmap net $routed {$net getName}]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# HELD WIRES BACK
# The splice takes the held nets' wiring from the released DEF, so their copies go.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(STAGE_OUT)_routed.def
