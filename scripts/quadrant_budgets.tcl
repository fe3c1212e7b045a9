# LIBRARIES AND LAYOUT
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design ccr_top
read_spef $::env(BUDGET_SPEF)

# CONSTRAINTS
set ::SCAN_EN 0
set ::CORE_PERIOD $::env(CORE_PERIOD)
set ::SIGNOFF_ROLE $::env(BUDGET_ROLE)
set ::clock_tree_built 1
read_sdc constraints/ccr_top.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)

set out [open $::env(BUDGET_OUT) w]
puts $out "corner $::env(BUDGET_ROLE)"

# EVENT WIRES AND QUADRANT CLOCK
# The event inputs arrive at 3.4 ns after the front end's launch of 5.1 ns at the slow corner,
# scaled at the others, so what lies beyond that at a quadrant pin is the top's wiring.
set launch [expr {3.4 + 5.1 * [dict get {slow 1.0 typical 0.67 fast 0.46} $::env(BUDGET_ROLE)]}]
set latest 0
foreach pin [get_pins {u_quad*/ev_valid* u_quad*/ev_time* u_quad*/ev_code_start}] {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }
}
puts $out [format "event_wire %.3f %s" [expr {$latest - $launch}] $latest_pin]
set earliest 1e9
foreach pin [get_pins u_quad*/gclk] {
  set arrival [get_property $pin arrival_min_rise]
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
puts $out [format "gclk_insertion %.3f %s" $earliest $earliest_pin]

# OUTPUT LOADS
# Wire and pin capacitance on the top nets of each group of quadrant outputs, largest copy
foreach group {ctl_clear_done dmp_data st_data scan_out} {
  set largest 0
  foreach pin [get_pins u_quad*/${group}*] {
    set net [get_nets -of_objects $pin]
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
      puts "Error: no capacitance for [get_full_name $net]"
      exit 1
    }
    if {$load > $largest} {
      set largest $load
      set largest_pin [get_full_name $pin]
    }
  }
  puts $out [format "load %s %.4f %s" $group $largest $largest_pin]
}
close $out
