# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# QUADRANTS
# TopMetal1 over a quadrant is its own supply, so a blockage keeps the top's straps and
# wires off it.
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set quadrants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccr_quadrant"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $tm1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend quadrants [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set quadrants [lsort -real -index 0 [lsort -real -index 1 $quadrants]]
if {[llength $quadrants] != 4} {
  error "found [llength $quadrants] quadrants"
}

# TOPMETAL1 STRAPS
# Pairs repeat a whole number of times in the quadrant pitch, so that one pair runs down the
# middle of the channel in both rows and feeds the rows there.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set west [lindex $quadrants 0]
set east [lindex $quadrants end]
set quad_pitch [expr {[lindex $east 0] - [lindex $west 0]}]
set channel_middle [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
set tm1_width $::env(TM1_STRAP_WIDTH)
set tm1_spacing $::env(TM1_STRAP_SPACING)
set tm1_pitch [expr {$quad_pitch / round($quad_pitch / $::env(TM1_STRAP_PITCH))}]
set tm1_pitch [expr {round($tm1_pitch * 200) / 200.0}]
set tm1_pair [expr {2 * $tm1_width + $tm1_spacing}]
set tm1_offset [expr {fmod($channel_middle - $tm1_pair / 2 - $core_x, $tm1_pitch)}]
set tm1_offset [expr {round($tm1_offset * 200) / 200.0}]

# TOPMETAL2 STRAPS
# Over each quadrant the straps must land on its TopMetal1 pins where release 1.4's top put them,
# in the quadrant's own frame, since the quadrant's IR drop was signed off with those supply
# points: a VSS strap centred 6.02 um above the quadrant's south edge and a VDD strap 16 um above
# it, every 60 um. The mirrored south row needs the mirror image, VDD below VSS, and no one pattern
# at one pitch gives both. So the core grid has three sets of straps, each across the whole core
# to the ring: the south row's (with the south band), the strip's and the north row's (with the
# north band), each limited in number so that neighbouring sets keep the 6 um of TM2.bR.
set tm2_width $::env(TM2_STRAP_WIDTH)
set tm2_spacing $::env(TM2_STRAP_SPACING)
set tm2_pitch $::env(TM2_STRAP_PITCH)
set tm2_step [expr {$tm2_width + $tm2_spacing}]
set quad_vss_centre 6.02
set core_top [ord::dbu_to_microns [$core yMax]]
set rows {}
foreach box $quadrants {
  dict lappend rows [lindex $box 1] $box
}
lassign [lsort -real [dict keys $rows]] south_y north_y
set quad_height [expr {[lindex $west 3] - [lindex $west 1]}]

# South row (POWER first): the VDD strap's centre lies 22.02 um below the quadrant's north edge,
# and the sets repeat down into the south band while they fit in the core.
set south_top [expr {$south_y + $quad_height - $quad_vss_centre - $tm2_step}]
set south_first $south_top
while {$south_first - $tm2_pitch - $tm2_width / 2.0 >= $core_y} {
  set south_first [expr {$south_first - $tm2_pitch}]
}
set south_sets [expr {int(round(($south_top - $south_first) / $tm2_pitch)) + 1}]
# North row (GROUND first): the VSS strap's centre lies 6.02 um above the quadrant's south edge,
# and the sets repeat up into the north band while they fit in the core.
set north_first [expr {$north_y + $quad_vss_centre}]
set north_last $north_first
while {$north_last + $tm2_pitch + $tm2_step + $tm2_width / 2.0 <= $core_top} {
  set north_last [expr {$north_last + $tm2_pitch}]
}
set north_sets [expr {int(round(($north_last - $north_first) / $tm2_pitch)) + 1}]
# Strip: as many sets as fit between the two rows' sets with TM2.bR's 6 um to each, centred.
set strip_low [expr {$south_top + $tm2_step + $tm2_width / 2.0 + $tm2_spacing}]
set strip_high [expr {$north_first - $tm2_width / 2.0 - $tm2_spacing}]
set strip_sets [expr {int(floor(($strip_high - $strip_low - $tm2_step - $tm2_width) / $tm2_pitch)) + 1}]
set strip_span [expr {($strip_sets - 1) * $tm2_pitch + $tm2_step + $tm2_width}]
set strip_first [expr {$strip_low + ($strip_high - $strip_low - $strip_span) / 2.0 + $tm2_width / 2.0}]
# An offset places the centre of a set's first strap, from the core's south edge.
proc core_offset {centre} {
  expr {round(($centre - $::core_y) * 200) / 200.0}
}
set tm2_sets [list POWER [core_offset $south_first] $south_sets GROUND [core_offset $strip_first] $strip_sets \
  GROUND [core_offset $north_first] $north_sets]
puts "TopMetal1 pairs every $tm1_pitch um from $tm1_offset um; TopMetal2 sets every $tm2_pitch um (first net, offset,\
  count): $tm2_sets"

# CORE GRID
# The chip supply enters on the TopMetal2 straps, which are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
  -core_offsets $::env(RING_OFFSETS)
add_pdn_stripe -grid top -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch \
  -offset $tm1_offset -extend_to_core_ring
foreach {first offset count} $tm2_sets {
  add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
    -offset $offset -starts_with $first -number_of_straps $count -extend_to_core_ring
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# QUADRANT GRID
# Their supply pins are TopMetal1 straps, joined to the TopMetal2 straps above by vias alone.
define_pdn_grid -name quadrant -macro -cells ccr_quadrant -voltage_domains CORE
add_pdn_connect -grid quadrant -layers {TopMetal1 TopMetal2}

# FIFO SRAM GRID
# The SRAM's supply pins stand upright on Metal4. Metal5 straps cross them and reach the
# TopMetal1 straps that pass over the macro.
define_pdn_grid -name fifo -macro -cells $::env(SRAM_MACRO) -voltage_domains CORE
add_pdn_stripe -grid fifo -layer Metal5 -width $::env(M5_STRAP_WIDTH) -pitch $::env(M5_STRAP_PITCH) \
  -spacing [expr {$::env(M5_STRAP_PITCH) / 2 - $::env(M5_STRAP_WIDTH)}] -offset 4
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}
