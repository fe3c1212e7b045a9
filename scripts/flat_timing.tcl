set out $::env(FLAT_OUT)
set quadrants $::env(FLAT_INSTANCES)

# DESIGN
# The quadrant copies are linked to the quadrant's own netlist, so the top is timed flat.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

proc read_parasitics {quadrants} {
  foreach instance $quadrants {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}

# The SDC's port budgets count from the mean clock arrival, which needs the parasitics first.
read_parasitics $quadrants

# CONSTRAINTS
# Clock-path slew limits are recorded as the SDC sets them, for the clock slew check.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    set clocks [lmap object [lindex $args end] {get_full_name $object}]
    lappend ::clock_slew_limits [list $value $clocks]
  }
  sdc_set_max_transition {*}$args
}

set ::SCAN_EN $::env(FLAT_SCAN_EN)
set ::CORE_PERIOD $::env(FLAT_CORE_PERIOD)
set ::SIGNOFF_ROLE $::env(FLAT_ROLE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Loads set by the SDC are timed right only once the parasitics are read after them.
read_parasitics $quadrants

# PARASITICS
# Every driver with a load needs parasitics. Tie cells are left out, since the placement
# estimate skips constant nets.
report_parasitic_annotation -report_unannotated > $out.annotation
set missing {}
set annotation [open $out.annotation]
foreach line [split [read $annotation] \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  set cell ""
  catch {set cell [get_property [get_property $pin instance] ref_name]}
  if {$loads == 0 || [string match *tie* $cell]} {
    continue
  }
  lappend missing $name
}
close $annotation

# SLACK BY CHECK
# Checks at asynchronous set and reset pins are recovery and removal, all others setup and hold.
proc check_kind {end delay} {
  set pin [lindex [split [get_full_name [get_property $end endpoint]] /] end]
  set asynchronous [expr {$pin in {RESET_B SET_B}}]
  if {$delay eq "max"} {
    return [expr {$asynchronous ? "recovery" : "setup"}]
  }
  return [expr {$asynchronous ? "removal" : "hold"}]
}

proc worst_by_kind {name delay ends} {
  set worst {}
  foreach end $ends {
    set kind [check_kind $end $delay]
    set slack [get_property $end slack]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  dict for {kind found} $worst {
    lassign $found slack from to
    puts $::results [format "slack %s %s %.4f %s %s" $name $kind $slack $from $to]
  }
  puts $::results [format "paths %s %s %d" $name $delay [llength $ends]]
}

set results [open $out.slack w]
puts $results "session $::env(FLAT_MODE) $::env(FLAT_CORNER)"
puts $results [string trim "unannotated [llength $missing] [lrange $missing 0 4]"]
foreach clock [all_clocks] {
  puts $results [format "period %s %.4f" [get_name $clock] [get_property $clock period]]
}
foreach delay {max min} {
  worst_by_kind all $delay [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1]
}

# QUADRANT BOUNDARY
# Paths from the top into each quadrant's inputs and out of its outputs, and the reset release
# from the top's gclk_q synchronizers through rst_n to the quadrant flops.
set inputs {}
set outputs {}
set resets {}
set events {}
foreach instance $quadrants {
  foreach pin [get_pins -filter "direction==input" $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "rst_n"} {
      lappend resets $pin
    } elseif {[string match ev_* $port]} {
      lappend events $pin
    } elseif {$port ne $::env(FLAT_BLOCK_CLOCK)} {
      lappend inputs $pin
    }
  }
  lappend outputs {*}[get_pins -filter "direction==output" $instance/*]
}
foreach {name pins} [list into_quadrants $inputs events_to_quadrants $events from_quadrants $outputs \
                     quadrant_reset $resets] {
  if {![llength $pins]} {
    error "no quadrant pins found for $name"
  }
  foreach delay {max min} {
    worst_by_kind $name $delay [find_timing_paths -path_delay $delay -through $pins -group_path_count 20 \
                                  -endpoint_path_count 1]
  }
}

# Worst paths, for reading
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3 > $out.paths
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3 >> $out.paths
foreach pins [list $inputs $outputs $resets] {
  report_checks -path_delay min_max -through $pins -format full_clock_expanded -digits 3 >> $out.paths
}

# CLOCK SLEW LIMITS
if {![llength $clock_slew_limits]} {
  puts $results "clock_slew_limit none"
}
foreach limit $clock_slew_limits {
  lassign $limit value clocks
  puts $results "clock_slew_limit $value $clocks"
}
close $results

# CLOCK TREES
source [file join [file dirname [info script]] clock_tree.tcl]
write_clock_trees $out.tree
