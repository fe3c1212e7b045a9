# FIGURES OF THE FIRST PLACEMENT (release 1.6)
# Before the tree, at the slow corner and at the fast one under its own budgets, at the grade
# that CORE_PERIOD gives: ev_code_start from the pin to the quadrants and to the controller, the
# dump data into the readout's write register from each quadrant, the root gates' enables and the
# readout stream's outputs. Each line gives the worst slack and the path's delay.
set ::SCAN_EN 0
source flow/common/open.tcl
source flow/ccr_top/route_adjust.tcl
# After the tree the fast corner is timed under its own budgets, as sign-off times it (scenes.tcl);
# before it the place stage's two corners are read.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  estimate_parasitics -global_routing
  source flow/ccr_top/scenes.tcl
  set scenes {slow fast_budget}
} else {
  estimate_parasitics -placement
  set scenes {slow fast}
}
set out [open $::env(REPORT_OUT) w]
puts $out "# $::env(STAGE_IN_DB), clk_core $::env(CORE_PERIOD) ns"

proc worst {scene args} {
  set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "no path"
  }
  set path [lindex $paths 0]
  format "slack %+.3f ns, arrival %.3f ns, to %s" [get_property $path slack] [get_property $path arrival] \
    [get_full_name [get_property $path endpoint]]
}

set groups {}
lappend groups "ev_code_start to u_quad0" [list -from [get_ports ev_code_start] -to [get_pins u_quad0/ev_code_start]]
lappend groups "ev_code_start to u_quad1" [list -from [get_ports ev_code_start] -to [get_pins u_quad1/ev_code_start]]
lappend groups "ev_code_start to u_quad2" [list -from [get_ports ev_code_start] -to [get_pins u_quad2/ev_code_start]]
lappend groups "ev_code_start to u_quad3" [list -from [get_ports ev_code_start] -to [get_pins u_quad3/ev_code_start]]
lappend groups "ev_code_start to the controller" [list -from [get_ports ev_code_start] -to [get_cells u_ctrl.*]]
foreach quadrant {u_quad0 u_quad1 u_quad2 u_quad3} {
  lappend groups "dump data of $quadrant to u_readout.wr_data" \
    [list -from [get_pins $quadrant/dmp_data*] -to [get_pins -quiet {u_readout.wr_data*/D}]]
}
lappend groups "root gate enables" [list -to [get_pins u_gate_q*.u_cg/GATE]]
lappend groups "readout stream outputs" [list -to [get_ports {rdo_data* rdo_valid rdo_last}]]
foreach scene $scenes {
  foreach {name options} $groups {
    puts $out [format "%-12s %-42s %s" $scene $name [worst $scene {*}$options]]
  }
}
close $out
