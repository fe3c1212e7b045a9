source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/common/route_adjust.tcl

# CLOCK TREE
# Leaves drive at most CTS_CLUSTER_SIZE pins, because Liberty's fanout limit of 8 binds clock
# nets too. CTS_TOOL_ARGS bounds skew and the slew at the registers.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)

# USEFUL SKEW
# The dump registers capture the SRAMs' read data through the merge of the four zones, the one
# path inside the quadrant that repair could not close against the crosstalk delta, and launch
# only to the south pins, which keep about 1.9 ns. Their clock pins get a buffer of their own
# on each leaf net, ahead of timing repair, and the buffers are kept through repair.
if {[info exists ::env(USEFUL_SKEW_PINS)]} {
  set groups [dict create]
  foreach pin [get_pins $::env(USEFUL_SKEW_PINS)] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net pins} $groups {
    set buffer [insert_buffer -buffer_cell $::env(USEFUL_SKEW_CELL) -load_pins $pins \
                  -buffer_name useful_skew_$index -net_name useful_skew_net_$index]
    set_dont_touch $buffer
    incr index
  }
  puts "useful skew: $index buffers before [llength [get_pins $::env(USEFUL_SKEW_PINS)]] clock pins"
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets follow the tree's mean arrival, so the SDC is read again on estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
source flow/common/hold_modes.tcl
detailed_placement
check_placement -verbose
source flow/common/check_supply.tcl

estimate_parasitics -placement
source flow/common/report_stage.tcl
source flow/common/save.tcl
