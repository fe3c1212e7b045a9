source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/common/route_adjust.tcl

# CLOCK TREE
# Leaves drive at most CTS_CLUSTER_SIZE pins, because Liberty's fanout limit of 8 binds clock
# nets too. CTS_TOOL_ARGS bounds skew and the slew at the registers.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)

# EARLY SRAM CLOCKS
# The SRAMs' read data feed the read registers at their pins and, through the merge of the
# zones, the dump registers, the one path inside the quadrant that repair could not close
# against the crosstalk delta. Paths into the SRAMs keep more than 0.5 ns. Each SRAM clock pin
# therefore moves up the tree by EARLY_CLOCK_STAGES stages of like polarity, onto a net that
# still has room under the fanout limit, so that the SRAM is clocked before the registers.
if {[info exists ::env(EARLY_CLOCK_PINS)]} {
  set moved 0
  foreach pin [get_pins $::env(EARLY_CLOCK_PINS)] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set inversions 0
    for {set stage 0} {$stage < $::env(EARLY_CLOCK_STAGES)} {incr stage} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      if {[string match *inv* [[$driver getMaster] getName]]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    }
    set loads [llength [lsearch -all -inline -not [lmap other [$net getITerms] {$other isInputSignal}] 0]]
    if {$stage == $::env(EARLY_CLOCK_STAGES) && $inversions % 2 == 0 && $loads < $::env(CTS_CLUSTER_SIZE)} {
      set leaf [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      incr moved
      # A leaf that drove SRAM clock pins alone goes with them
      if {[llength [$leaf getITerms]] == 1} {
        set driver [[lindex [$leaf getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
      }
    } else {
      puts "early clock: [get_full_name $pin] stays on its leaf"
    }
  }
  puts "early clock: $moved of [llength [get_pins $::env(EARLY_CLOCK_PINS)]] SRAM clock pins moved up"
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
