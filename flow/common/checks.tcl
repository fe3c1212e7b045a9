set reports $::env(REPORTS_DIR)

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $reports/check_setup.rpt

# MACRO PLACEMENT
# A macro must be placed in the core, on the manufacturing grid, in R0 or MX, clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend faults "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 ax0 ay0 ax1 ay1
    lassign $second name2 bx0 by0 bx1 by1
    if {[string compare $name1 $name2] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend faults "$name1 overlaps $name2"
    }
  }
}
set out [open $reports/macros.rpt w]
puts $out "macros [llength $macros]"
foreach fault $faults {
  puts $out "fault $fault"
}
close $out
