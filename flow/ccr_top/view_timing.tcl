set side $::env(VIEW_TIMING_SIDE)
set out $::env(VIEW_TIMING_OUT)

# DESIGN
# Flat: both netlists linked, with the quadrant's parasitics under each copy, as in the flat
# timing check. View: the top's Liberty as the one cell of a wrapper with the same ports.
foreach lib $::env(VIEW_TIMING_LIBS) {
  read_liberty $lib
}
if {$side eq "flat"} {
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)
  foreach instance $::env(FLAT_INSTANCES) {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
} elseif {$side eq "view"} {
  read_liberty $::env(VIEW_TIMING_MODEL)
  set cell [get_lib_cells */$::env(FLAT_TOP)]
  if {[llength $cell] != 1} {
    error "the view holds no single cell $::env(FLAT_TOP)"
  }
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_full_name $pin]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $pin direction]
    if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
      dict set widths $name $bit
    }
  }
  set wrapper [open $out.wrapper.v w]
  puts $wrapper "module view_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name msb} $widths {
    set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
    puts $wrapper "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
  puts $wrapper "  $::env(FLAT_TOP) u_view ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $out.wrapper.v
  link_design view_wrapper
} else {
  error "VIEW_TIMING_SIDE is flat or view, not $side"
}

# CONSTRAINTS
# The SDC's clocks, case analysis, derates and output load are taken as they stand, and its port
# budgets are left out, so that each port is timed from a delay of 0 at its clock's edge. The
# view's checks already hold the derates and its delays are nominal, so the derates act on its
# delays alone, as they will at the chip.
set commands {create_clock set_case_analysis set_timing_derate set_load}
if {$side eq "flat"} {
  lappend commands create_generated_clock
}
set sdc [open $::env(VIEW_TIMING_SDC)]
set taken 0
foreach line [split [read $sdc] \n] {
  if {[lindex [split $line] 0] in $commands} {
    eval $line
    incr taken
  }
}
close $sdc
if {!$taken} {
  error "no clock or load taken from $::env(VIEW_TIMING_SDC)"
}
set_propagated_clock [all_clocks]

# PORT PATHS
# Each group is a clock and its ports, and the worst path of a port is taken over every capture
# clock (the quadrant clocks too). An input gives the setup time before the clock edge at
# the pin and the hold time after it, an output its latest and earliest valid time after it.
set results [open $out.ports.tmp w]
set figures {}
puts $results "side $side $::env(VIEW_TIMING_CORNER)"
foreach {group clock direction patterns} $::env(VIEW_TIMING_GROUPS) {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "no port matches $patterns"
  }
  set period [get_property [get_clocks $clock] period]
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
  set from_to [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach port $ports {
    set name [get_full_name $port]
    set values {}
    foreach delay {max min} {
      set paths [find_timing_paths $from_to $port -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        error "no $delay path at $name"
      }
      set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      if {$direction eq "in"} {
        lappend values [expr {$delay eq "max" ? $period - $slack : -$slack}]
      } else {
        lappend values [expr {$delay eq "max" ? $period - $slack : $slack}]
      }
    }
    puts $results [format "port %s %s %s %.4f %.4f" $group $direction $name {*}$values]
    dict set figures $name $values
  }
}
close $results
file rename -force $out.ports.tmp $out.ports

# AGAINST FLAT
# The view's session reads the flat session's figures of the same corner and writes, for each
# group and check, the worst port on each side and the largest difference on any one port.
if {$side eq "view"} {
  set flat {}
  set file [open $::env(VIEW_TIMING_FLAT)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "port"} {
      dict set flat [lindex $line 3] [lrange $line 4 5]
    }
  }
  close $file
  set report [open $out.rpt.tmp w]
  puts $report [format "%-8s %-6s %-11s %6s %9s %9s %9s  %s" corner group check ports flat view "largest" "at"]
  foreach {group clock direction patterns} $::env(VIEW_TIMING_GROUPS) {
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    foreach index {0 1} {
      set check [lindex [expr {$direction eq "in" ? {setup hold} : {latest earliest}}] $index]
      set worst [expr {$check eq "earliest" ? "min" : "max"}]
      set flat_worst {}
      set view_worst {}
      set largest 0.0
      set largest_at ""
      foreach name $names {
        if {![dict exists $flat $name]} {
          error "the flat session has no figure for $name"
        }
        set flat_value [lindex [dict get $flat $name] $index]
        set view_value [lindex [dict get $figures $name] $index]
        lappend flat_worst $flat_value
        lappend view_worst $view_value
        if {abs($view_value - $flat_value) >= abs($largest)} {
          set largest [expr {$view_value - $flat_value}]
          set largest_at $name
        }
      }
      if {abs($largest) < 0.0005} {
        set largest 0.0
      }
      puts $report [format "%-8s %-6s %-11s %6d %9.3f %9.3f %+9.3f  %s" $::env(VIEW_TIMING_CORNER) $group \
        ${check}_ns [llength $names] [tcl::mathfunc::$worst {*}$flat_worst] [tcl::mathfunc::$worst {*}$view_worst] \
        $largest $largest_at]
    }
  }
  close $report
  file rename -force $out.rpt.tmp $out.rpt
}
