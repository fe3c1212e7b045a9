# CLOCK TREE WALK
# Each clock defined on a port is followed down its nets, through hierarchical pins and through
# the buffers, inverters, clock gates and muxes whose output carries it. Every pin on the way
# is written with the driver node above it, its late and early arrival of the rising root edge
# and its worst slew. A generated clock on a cell output takes over from there.

proc pin_clocks {pin} {
  lmap clock [get_property $pin clocks] {get_full_name $clock}
}

proc pin_timing {pin parity} {
  set edge [expr {$parity ? "fall" : "rise"}]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  set slew 0.0
  foreach side {rise fall} {
    set value [get_property $pin slew_max_$side]
    if {[string is double -strict $value] && $value > $slew} {
      set slew $value
    }
  }
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [format "%.5f\t%.5f\t%.5f" $late $early $slew]
}

proc tree_line {kind pin parent clock parity} {
  puts $::tree_out [join [list $kind [get_full_name $pin] $parent $clock [pin_timing $pin $parity]] "\t"]
}

proc tree_cell {instance} {
  foreach kind {is_buffer is_inverter is_clock_gate} {
    if {[get_property $instance $kind]} {
      return $kind
    }
  }
  if {[string match *mux2* [get_property $instance ref_name]]} {
    return mux
  }
  return ""
}

proc walk_net {net parent clock parity} {
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    if {[info exists ::tree_seen($name)]} {
      continue
    }
    set ::tree_seen($name) 1
    set direction [get_property $pin direction]
    if {[get_property $pin is_hierarchical]} {
      if {$direction ne "input"} {
        error "clock $clock leaves its instance at $name"
      }
      walk_net [get_nets $name] $parent $clock $parity
      continue
    }
    if {$direction ne "input"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      tree_line sink $pin $parent $clock $parity
      continue
    }

    # A cell on the tree passes the clock on where its output carries it
    set instance [get_property $pin instance]
    set kind [tree_cell $instance]
    set followed 0
    foreach output [get_pins -of_objects $instance -filter "direction==output"] {
      set output_clock $clock
      if {[dict exists $::tree_generated [get_full_name $output]]} {
        set output_clock [dict get $::tree_generated [get_full_name $output]]
      }
      if {$output_clock ni [pin_clocks $output]} {
        continue
      }
      if {$kind eq ""} {
        error "clock $clock passes [get_property $instance ref_name] [get_full_name $instance], which is no buffer, inverter, gate or mux"
      }
      set output_parity [expr {$kind eq "is_inverter" ? !$parity : $parity}]
      tree_line input $pin $parent $clock $parity
      tree_line node $output $parent $output_clock $output_parity
      walk_net [get_nets -of_objects $output] [get_full_name $output] $output_clock $output_parity
      set followed 1
    }
    if {!$followed} {
      tree_line stop $pin $parent $clock $parity
    }
  }
}

proc write_clock_trees {path} {
  set ::tree_out [open $path w]
  array unset ::tree_seen
  set ::tree_generated {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        dict set ::tree_generated [get_full_name $source] [get_full_name $clock]
      }
    }
  }
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated] || [get_property $clock is_virtual]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set name [get_full_name $clock]
      tree_line root $source - $name 0
      walk_net [get_nets -of_objects $source] [get_full_name $source] $name 0
    }
  }
  close $::tree_out
}
