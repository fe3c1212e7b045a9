# STAGE REPORTS
# Setup binds at the slow corner and hold at the fast one, but both are written for each
# corner. Files carry the stage's name, so that earlier stages' reports stay.
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE_NAME)

group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

# The timer gives worst and total slack over all corners only, so each corner's figures are
# read from its list of ends.
proc corner_slack {side scene} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
    -group_path_count 1000000 -endpoint_path_count 1 -format end]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack verdict]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  if {$worst eq ""} {
    error "no $side paths reported at $scene"
  }
  list $worst [format %.3f $total] $failing
}

# SLACK BY CORNER AND MODE
# The top adds a report scene that times the fast libraries under the fast corner's budgets.
set out [open $reports/${stage}_slack.rpt w]
set scenes {slow fast}
if {[info exists ::fast_budget_scene]} {
  lappend scenes $::fast_budget_scene
}
foreach scene $scenes {
  foreach {side check} {max setup min hold} {
    lassign [corner_slack $side $scene] worst total failing
    puts $out "$check $scene wns $worst tns $total failing $failing"
  }
}

# Hold under each other mode's SDC with scan_en held as sign-off holds it, and the functional
# SDC read back after with scan_en as the stage had it.
set scan_en_before [expr {[info exists ::SCAN_EN] ? $::SCAN_EN : ""}]
foreach sdc $::env(HOLD_MODE_SDC_FILES) {
  set ::SCAN_EN 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach scene {slow fast} {
    lassign [corner_slack min $scene] worst total failing
    puts $out "hold_[file rootname [file tail $sdc]] $scene wns $worst tns $total failing $failing"
  }
}
if {$scan_en_before eq ""} {
  unset -nocomplain ::SCAN_EN
} else {
  set ::SCAN_EN $scan_en_before
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
close $out

# PATHS AND LIMITS
report_checks -path_delay max -scenes slow -group_path_count 1 -format end \
  > $reports/${stage}_setup_groups.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end \
  > $reports/${stage}_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  -format full_clock_expanded > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/${stage}_hold_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 -format full_clock_expanded \
  > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# CLOCK TREE
set out [open $reports/${stage}_clock.rpt w]
foreach scene {slow fast} {
  foreach command {report_clock_latency report_clock_skew} {
    with_output_to_variable text [list $command -scenes $scene -digits 3]
    puts $out "$scene $command\n$text"
  }
}
close $out

# UTILIZATION
# Standard cells without fill, plus macros, over the core.
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $::env(FILL_CELLS)} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set out [open $reports/${stage}_area.rpt w]
puts $out "cells $cells"
puts $out "cell_area_um2 [format %.0f $cell_area]"
puts $out "macro_area_um2 [format %.0f $macro_area]"
puts $out "core_area_um2 [format %.0f $core_area]"
puts $out "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $out
