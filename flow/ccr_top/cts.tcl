# From the tree on, scan_en is held at 0 here and at 1 in the shift passes, as sign-off's
# modes hold it. Left free, it would reach the hclk registers as a clk_core input here.
set ::SCAN_EN 0
source flow/common/open.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/ccr_top/route_adjust.tcl
estimate_parasitics -placement

# CLOCK TRUNK
source flow/ccr_top/clock_trunk.tcl

# FIFO SRAM READ CLOCKS
# The builder gives macro clock pins a tree of their own, and its branch to the FIFO SRAM that
# lies far from every clk_rd register came out 0.45 ns after the registers, over the clk_rd
# insertion limit. Such an SRAM's pin is taken off before the tree is built and gets a line of
# trunk buffers from the mux output, ahead of the registers' delay behind the mux, with one
# buffer at each end and one for each segment between. An SRAM among the registers stays on the
# builder's tree.
set rd_root [[$rd_mux findITerm X] getNet]
set sram_reach [dbu $::env(READ_CLOCK_SRAM_REACH)]
set rd_register_pins {}
set sram_clock_pins {}
foreach iterm [$rd_tree_root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  } else {
    lappend rd_register_pins $iterm
  }
}
if {[llength $sram_clock_pins] != 2} {
  error "expected the two FIFO SRAMs' clock pins on [$rd_tree_root getName], found [llength $sram_clock_pins]"
}
set far_sram_pins {}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  foreach register $rd_register_pins {
    lassign [$register getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  puts [format "sram clock: %s, nearest clk_rd register %.1f um" [[$iterm getInst] getName] [ord::dbu_to_microns $nearest]]
  if {$nearest > $sram_reach} {
    lappend far_sram_pins $iterm
    $iterm disconnect
  }
}

# TREES BELOW THE TAPS
# Only the south tap, the hclk test clock mux and the clk_rd line behind its mux get trees from
# the builder, so the trunk and the root gates stay as placed. Leaves drive eight pins at most, the fanout limit of the cells.
set tree_roots [list clk_south_tap [[[$hclk_mux findITerm X] getNet] getName] [$rd_tree_root getName]]
clock_tree_synthesis -clk_nets $tree_roots -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -distance_between_buffers $::env(CTS_BUF_DISTANCE)

set sram_line 0
foreach iterm $far_sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set sram [$iterm getInst]
  set name clk_rd_sram_line_$sram_line
  incr sram_line
  set mux_box [$rd_mux getBBox]
  set line_y [expr {[[$sram getBBox] yMax] + 2 * $row_height}]
  set stages [expr {int(ceil(double(abs($pin_x - $mux_x)) / [dbu $::env(READ_CLOCK_SRAM_SEGMENT)])) + 1}]
  build_line $name $trunk_cell $stages $rd_root [list $iterm] $mux_x [$mux_box yMax] $pin_x $line_y
  puts [format "sram clock: %s on %s, %d stages over %.1f um" [$sram getName] $name $stages \
    [ord::dbu_to_microns [expr {abs($pin_x - $mux_x)}]]]
}

source flow/ccr_top/clock_drivers.tcl

# BALANCE
source flow/ccr_top/clock_balance.tcl
detailed_placement

# USEFUL SKEW
# The estimator's compare of a singles count against the three thresholds is 36 cells deep, and
# at 150 MHz it kept 1.0 ns on sign-off's extraction but lost 1.17 ns to the crosstalk delta
# (run k7). Its capture registers (CLOCK_LATE_LOADS) are clocked CLOCK_LATE_STAGES delay buffers
# after their leaf. What they launch has time to spare, and the repair mends the hold that the
# delay costs on the paths into them.
if {$::env(CLOCK_LATE_LOADS) ne ""} {
  set late_pins {}
  foreach inst [$block getInsts] {
    if {[string match $::env(CLOCK_LATE_LOADS) [$inst getName]]} {
      dict lappend late_pins [[[$inst findITerm CLK] getNet] getName] [format %s/CLK [$inst getName]]
    }
  }
  dict for {net pins} $late_pins {
    for {set stage 0} {$stage < $::env(CLOCK_LATE_STAGES)} {incr stage} {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pins -buffer_name clk_late -net_name clk_late
    }
  }
  puts "useful skew: [llength [concat {*}[dict values $late_pins]]] registers on [dict size $late_pins] leaves,\
    $::env(CLOCK_LATE_STAGES) stages late"
  detailed_placement
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets follow the tree's mean arrival at the slow corner.
set ::clock_tree_built 1
set ::budget_corner slow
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
source flow/ccr_top/report_clocks.tcl
source flow/common/save.tcl
