set out [open $::env(XTALK_OUT) w]
source $::env(CROSSTALK_HOOK_TCL)

# DESIGN
foreach lib $::env(XTALK_LIBS) {
  read_liberty $lib
}
# The routed database gives the router each wire's neighbours, so their timing windows count.
# Without it every neighbour is taken to switch against the net, which read up to 1.7 ns more
# delta on the top's long AHB and status wires.
if {[info exists ::env(XTALK_DB)]} {
  read_db $::env(XTALK_DB)
} else {
  read_verilog $::env(XTALK_NETLIST)
  link_design $::env(XTALK_TOP)
}
read_spef $::env(XTALK_SPEF)

# CONSTRAINTS
# The mode's variables go into Tcl and the environment, as the sign-off command sets them, and
# its analysis settings are repeated.
foreach {name value} $::env(XTALK_VARS) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Loads set by the SDC are timed right only once the parasitics are read after them.
read_spef $::env(XTALK_SPEF)

# Both runs give common-path credit only between like clock edges, which is what the timer
# does anyway once the crosstalk terms are off.
set sta_crpr_mode same_transition

puts $out "session\t$::env(XTALK_SESSION)"
foreach clock [all_clocks] {
  puts $out [format "clock\t%s\t%.6f" [get_full_name $clock] [get_property $clock period]]
}

# TIMING
# Every constrained end, one line for each path group, as sign-off lists them.
crosstalk_setup
set run 0
foreach state $::env(XTALK_RUNS) {
  incr run
  crosstalk_terms $state
  foreach side {max min} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                   -slack_max 1e30] {
      puts $out [format "slack\t%d\t%s\t%s\t%s\t%.6f\t%s\t%s" $run $state $side [$end check_role] \
                   [expr {[$end slack] * 1e9}] [get_full_name [get_property $end endpoint]] \
                   [get_full_name [get_property $end startpoint]]]
      incr count
    }
    puts $out "ends\t$run\t$state\t$side\t$count"
  }
}
puts $out "end"
close $out
