# QUADRANT LEAF LATENCY
# The slow view gives the latency inside the quadrant as a table over the slew at gclk. The
# balance aims at the middle of its shortest and longest leaf.
proc view_table {text kind} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $kind]
  if {![regexp $pattern $text -> template values]} {
    error "the quadrant's view has no $kind clock tree path"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [list {0.0} $values]
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "the quadrant's view has no template $template"
  }
  list [split [string map {" " ""} $index] ,] $values
}

proc lookup {table x} {
  lassign $table index values
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set view_file [open $::env(QUADRANT_SLOW_LIB)]
set view [read $view_file]
close $view_file
set leaf_tables [list [view_table $view min] [view_table $view max]]

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin"
  }
  return $value
}

proc quadrant_leaf {quadrant} {
  set pin [$quadrant getName]/gclk
  set slew [get_property [get_pins $pin] slew_max_rise]
  set inside [expr {([lookup [lindex $::leaf_tables 0] $slew] + [lookup [lindex $::leaf_tables 1] $slew]) / 2}]
  expr {[arrival $pin] + $inside}
}

# Clock pins below a net, through buffers and inverters.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$out getNet]]
        }
      }
    } elseif {![string match sg13g2_mux* $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  if {![llength $pins]} {
    error "no clock pins to average"
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

# Delay of one stage of a line, from its first input to its last output.
proc stage_delay {name} {
  set count [lindex [dict get $::clock_lines $name] 1]
  set first [arrival ${name}_0_buf/A]
  set last [arrival ${name}_[expr {$count - 1}]_buf/X]
  expr {($last - $first) / $count}
}

proc mean_leaf {quadrants} {
  set leaves [lmap quadrant $quadrants {quadrant_leaf $quadrant}]
  expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}
}

# Lengthens or shortens a line until what it drives arrives within half a stage of the aim.
# The measure is a command that gives the mean arrival behind the line.
proc balance_line {name measure aim {least 1}} {
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set late [expr {$aim - [uplevel #0 $measure]}]
    set step [stage_delay $name]
    set count [lindex [dict get $::clock_lines $name] 1]
    set change [expr {round($late / $step)}]
    if {$change == 0 || $count + $change < $least} {
      break
    }
    rebuild_line $name [expr {$count + $change}]
  }
  estimate_parasitics -placement
  set count [lindex [dict get $::clock_lines $name] 1]
  set error_ns [expr {[uplevel #0 $measure] - $aim}]
  puts [format "balance %s: %d stages, %+.3f ns from the aim of %.3f ns" $name $count $error_ns $aim]
  return $error_ns
}

estimate_parasitics -placement

# QUADRANT LEAVES TO THEIR AIM
balance_line clk_root_line [list mean_leaf $quadrants] $::env(CLOCK_LEAF_LATENCY)
set leaf_aim [mean_leaf $quadrants]
puts [format "quadrant leaves at %s ns" [join [lmap quadrant $quadrants {format %.3f [quadrant_leaf $quadrant]}] ", "]]

# SOUTH STRIP AGAINST THE QUADRANT LEAVES
set south_sinks [tree_sinks [$block findNet clk_south_tap]]
balance_line clk_south_line [list mean_arrival $south_sinks] $leaf_aim $south_stages

# RESET SYNCHRONIZERS AGAINST THEIR OWN QUADRANT
foreach quadrant $quadrants {
  set name clk_sync_[$quadrant getName]
  set flops [tree_sinks [dict get $::clock_line_inputs $name]]
  set flops [lsearch -all -inline -not -exact $flops [$quadrant getName]/gclk]
  balance_line $name [list mean_arrival $flops] [quadrant_leaf $quadrant]
}

# CLK_RD TO ITS INSERTION AIM
set rd_root [[$rd_mux findITerm X] getNet]
balance_line clk_rd_line [list mean_arrival [tree_sinks $rd_root]] $::env(READ_CLOCK_LATENCY)

# SHIFT TREES AGAINST THE QUADRANT LEAVES
# The functional SDC passes hclk and clk_rd through the muxes, so a tree's arrival in shift
# is taken as that at the test input plus the tree's own delay behind the functional input.
proc shift_arrival {mux} {
  set name [$mux getName]
  set sinks [tree_sinks [[$mux findITerm X] getNet]]
  expr {[arrival $name/A1] + [mean_arrival $sinks] - [arrival $name/A0]}
}
balance_line clk_shift_hclk_line [list shift_arrival $hclk_mux] $leaf_aim \
  [dict get $::clock_line_least clk_shift_hclk_line]
balance_line clk_shift_rd_line [list shift_arrival $rd_mux] $leaf_aim [dict get $::clock_line_least clk_shift_rd_line]

# The trunk and the lines stay as built: repair sizes and moves the trees below the taps only.
foreach inst $::clock_trunk_cells {
  $inst setDoNotTouch 1
}
foreach net $::clock_trunk_nets {
  $net setDoNotTouch 1
}
