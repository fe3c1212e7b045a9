# CLOCK
create_clock -name gclk -period 40.0 [get_ports gclk]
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
# The top holds scan_mode high through the whole test
set_case_analysis 1 [get_ports scan_mode]

# The flow leaves scan_en free so that shift paths get hold repair; sign-off's modes set SCAN_EN
if {[info exists ::SCAN_EN]} {
    set_case_analysis $::SCAN_EN [get_ports scan_en] ;# scan_en is held by sign-off's mode
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports gclk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n ev_* cfg_* ctl_clear dmp_rd dmp_pair dmp_addr* st_sel* scan_en scan_mode scan_in*}]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set inputs [get_ports {rst_n ev_* cfg_* ctl_clear dmp_rd dmp_pair dmp_addr* st_sel* scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival gclk] -max 10.0 $inputs
set_input_delay {*}[at_mean_arrival gclk] -min 0.0 $inputs
set_output_delay {*}[at_mean_arrival gclk] -max 10.0 [all_outputs]
set_output_delay {*}[at_mean_arrival gclk] -min 0.0 [all_outputs]
