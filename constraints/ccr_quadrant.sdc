# PERIOD
# clk_core's period: the specification's 7.5 ns, unless the flow or a sign-off mode sets
# CORE_PERIOD (6.667 ns for the 150 MHz grade). Budgets that are shares of the period follow it.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 7.5
}
set half_period [expr {$core_period / 2.0}]

# CLOCK
create_clock -name gclk -period $core_period [get_ports gclk]
set_clock_uncertainty -setup 0.2 [get_clocks gclk]
set_clock_uncertainty -hold 0.05 [get_clocks gclk]

# CORNER
# With several corners loaded, the flow names the one that the budgets follow
if {![info exists ::budget_corner]} {
    set ::budget_corner ""
}
if {[info exists ::SIGNOFF_ROLE]} {
    set budget_role $::SIGNOFF_ROLE
} elseif {$::budget_corner eq "fast"} {
    set budget_role fast
} else {
    set budget_role slow
}

# CLOCK SLEW
# Every clock-tree pin is held to the 150 ps that register clock pins get at the typical
# corner, scaled to the other corners by the library's edge rates.
set_max_transition -clock_path [dict get {slow 0.22 typical 0.15 fast 0.15} $budget_role] [all_clocks]

# DATA SLEW
# Data edges are held well inside the library's 2.5 ns, because the routed top and quadrant
# carried 1.0 to 1.4 ns edges on long nets, and neighbours that switch with them moved those
# ends by up to 3 ns. The other corners follow by the library's edge rates.
set_max_transition [dict get {slow 0.5 typical 0.4 fast 0.35} $budget_role] [current_design]

# TEST CONTROLS
# scan_mode is low outside test, as the top drives it
set_case_analysis 0 [get_ports scan_mode]

# The flow leaves scan_en free so that shift paths get hold repair; sign-off's modes set SCAN_EN
if {[info exists ::SCAN_EN]} {
    set_case_analysis $::SCAN_EN [get_ports scan_en] ;# scan_en is held by sign-off's mode
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports gclk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n ev_* cfg_* ctl_clear dmp_rd dmp_pair dmp_addr* st_sel* scan_en scan_mode scan_in*}]
set_load 0.010 [all_outputs]

# The south outputs drive the top's wires to the readout, the status logic and the next
# chain. Their loads come from the routed top at each corner, the largest of the four copies
# rounded up, and their edges are held to what the top's first stage takes without loss.
set top_loads [get_ports {ctl_clear_done dmp_data* st_data*}]
set_load [dict get {slow 0.22 typical 0.22 fast 0.17} $budget_role] $top_loads
set_load [dict get {slow 0.14 typical 0.14 fast 0.11} $budget_role] [get_ports scan_out*]
set_max_transition [dict get {slow 0.4 typical 0.27 fast 0.27} $budget_role] [get_ports {ctl_clear_done dmp_data* st_data* scan_out*}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# NEIGHBOUR CLOCKS
# The front end is clocked by a tree of this library on the same die, so its launch follows the
# corner as our trees do: 5.1 ns at the slow corner, scaled at the others by a clock-buffer
# chain's delay against slow, rounded up.
set corner_ratio {slow 1.0 typical 0.67 fast 0.46}
set front_end_launch [expr {5.1 * [dict get $corner_ratio $budget_role]}]

# Before the tree is built the clock is ideal, so the budgets count from the planned mean
# arrival of 2.2 ns inside the quadrant at the slow corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set gclk_mean [mean_clock_arrival gclk $::budget_corner]
} else {
    set gclk_mean [expr {2.2 * [dict get $corner_ratio $budget_role]}]
}

# Events leave the front end 3.4 ns after its launch and cross the top to our pins. The top's
# share is taken from the routed top at each corner and rounded against us: its slowest event
# wire rounded up and its earliest clock at the gclk pin rounded down, so that this budget is
# never kinder than flat timing.
set top_event_wire [dict get {slow 1.3 typical 0.8 fast 0.6} $budget_role]
set top_gclk_insertion [dict get {slow 3.5 typical 2.2 fast 1.5} $budget_role]
set events [get_ports {ev_valid* ev_time* ev_code_start}]
set_input_delay {*}[at_mean_arrival gclk] -max [expr {3.4 + $front_end_launch + $top_event_wire - $top_gclk_insertion - $gclk_mean}] $events
set_input_delay {*}[at_mean_arrival gclk] -min 0.4 $events

# Reset from the top's gclk_q synchronizer, which sits beside the root gate and is
# balanced to this tree. The rest of the cycle goes to the distribution tree.
set_input_delay {*}[at_mean_arrival gclk] -max 1.5 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival gclk] -min 0.0 [get_ports rst_n]

# South edge, register to register with the top, half the period each side
set south_inputs [get_ports {cfg_* ctl_clear dmp_rd dmp_pair dmp_addr* st_sel*}]
set south_outputs [get_ports {ctl_clear_done dmp_data* st_data*}]
set_input_delay {*}[at_mean_arrival gclk] -max $half_period $south_inputs
set_input_delay {*}[at_mean_arrival gclk] -min 0.0 $south_inputs
set_output_delay {*}[at_mean_arrival gclk] -max $half_period $south_outputs
set_output_delay {*}[at_mean_arrival gclk] -min 0.0 $south_outputs

# Scan, idle in this mode
set_input_delay {*}[at_mean_arrival gclk] -max $half_period [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival gclk] -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}[at_mean_arrival gclk] -max $half_period [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival gclk] -min 0.0 [get_ports scan_out*]
