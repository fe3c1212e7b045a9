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

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name clk_rd -period 10.0 [get_ports clk_rd]

# Quadrant clocks start at the root gate cell output, named flat as sign-off reads the layout
create_generated_clock -name gclk_q0 -source [get_ports clk_core] -divide_by 1 [get_pins u_gate_q0.u_cg/GCLK] ;# root gate of u_quad0
create_generated_clock -name gclk_q1 -source [get_ports clk_core] -divide_by 1 [get_pins u_gate_q1.u_cg/GCLK] ;# root gate of u_quad1
create_generated_clock -name gclk_q2 -source [get_ports clk_core] -divide_by 1 [get_pins u_gate_q2.u_cg/GCLK] ;# root gate of u_quad2
create_generated_clock -name gclk_q3 -source [get_ports clk_core] -divide_by 1 [get_pins u_gate_q3.u_cg/GCLK] ;# root gate of u_quad3

set_clock_uncertainty -setup 0.2 [get_clocks {clk_core gclk_q*}]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_rd]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
# Functional mode: the clock muxes pass hclk and clk_rd, and the root gates follow their enables
set_case_analysis 0 [get_ports scan_mode]

# Placement leaves scan_en free so that shift paths are timed. Sign-off's modes and the flow
# from the clock tree on set SCAN_EN.
if {[info exists ::SCAN_EN]} {
    set_case_analysis $::SCAN_EN [get_ports scan_en] ;# scan_en is held by sign-off's mode
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core hclk clk_rd}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {ev_* hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn rdo_ready por_n scan_en scan_mode scan_in*}]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# NEIGHBOUR CLOCKS
# The front end and the readout neighbour are clocked by trees of this library on the same die,
# so their insertion follows the corner as ours does. Their figures hold at the slow corner and
# are scaled at the others by a clock-buffer chain's delay against slow, rounded up.
set corner_ratio {slow 1.0 typical 0.67 fast 0.46}
set front_end_launch [expr {5.1 * [dict get $corner_ratio $budget_role]}]
set readout_insertion [expr {2.7 * [dict get $corner_ratio $budget_role]}]

# Before the tree is built the clocks are ideal, so the budgets count from the planned mean
# arrivals (3.9 ns on clk_core, 2.0 ns on clk_rd at the slow corner) and not from zero, which
# would move the whole launch into the capture cycle.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set core_mean [mean_clock_arrival clk_core $::budget_corner]
    set rd_mean [mean_clock_arrival clk_rd $::budget_corner]
} else {
    set core_mean [expr {3.9 * [dict get $corner_ratio $budget_role]}]
    set rd_mean [expr {2.0 * [dict get $corner_ratio $budget_role]}]
}

# Events, launched by the front end 3.4 ns after its clock
set events [get_ports {ev_valid* ev_time* ev_code_start}]
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {3.4 + $front_end_launch - $core_mean}] $events
set_input_delay {*}[at_mean_arrival clk_core] -min 0.4 $events

# AHB-Lite
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp irq}]
set_input_delay {*}[at_mean_arrival hclk] -max 10.0 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 10.0 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_outputs

# Readout stream, against the neighbour's clk_rd insertion
set stream_outputs [get_ports {rdo_data* rdo_valid rdo_last}]
set_output_delay {*}[at_mean_arrival clk_rd] -max 4.0 $stream_outputs
set_output_delay {*}[at_mean_arrival clk_rd] -min [expr {$rd_mean - $readout_insertion}] $stream_outputs
set_input_delay {*}[at_mean_arrival clk_rd] -max [expr {4.0 + $readout_insertion - $rd_mean}] [get_ports rdo_ready]
set_input_delay {*}[at_mean_arrival clk_rd] -min 0.0 [get_ports rdo_ready]

# Scan, idle in this mode. Chains 0 to 17 run on clk_core and the quadrant clocks, chain 18
# on the hclk tree and chain 19 on the clk_rd tree, so each end is timed against its own clock.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $half_period $core_scan_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max $half_period $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_out
set_input_delay {*}[at_mean_arrival hclk] -max 10.0 [get_ports {scan_in[18]}]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}[at_mean_arrival hclk] -max 10.0 [get_ports {scan_out[18]}]
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 [get_ports {scan_out[18]}]
set_input_delay {*}[at_mean_arrival clk_rd] -max 5.0 [get_ports {scan_in[19]}]
set_input_delay {*}[at_mean_arrival clk_rd] -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}[at_mean_arrival clk_rd] -max 5.0 [get_ports {scan_out[19]}]
set_output_delay {*}[at_mean_arrival clk_rd] -min 0.0 [get_ports {scan_out[19]}]

# ASYNCHRONOUS INPUTS
# por_n is asserted at any time and released through a synchronizer in each domain.
# The bound keeps its release within one clk_core cycle of every synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n] ;# no clock launches por_n

# CROSSINGS
# Commands, commits and the status snapshot cross between hclk and clk_core as held data
# behind toggle synchronizers. The bound keeps the data ahead of its toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core] ;# no hold check between unrelated clocks
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk] ;# no hold check between unrelated clocks

# The readout FIFO pointers cross as Gray code. Bounding them to the faster period keeps
# at most one bit in flight at any capture edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rd]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rd] ;# no hold check between unrelated clocks
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_core] ;# no hold check between unrelated clocks
