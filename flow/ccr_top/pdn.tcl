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
set quadrants [lsort -real -index 0 $quadrants]
if {[llength $quadrants] != 4} {
  error "found [llength $quadrants] quadrants"
}

# STRAP POSITIONS
# TopMetal1 pairs repeat a whole number of times in the quadrant pitch, so that one pair runs
# down the middle of every channel and feeds the rows there. One TopMetal2 pair lies over the
# north band, where TopMetal1 is only as long as the band is deep, and the others repeat from it.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set quad_pitch [expr {[lindex $quadrants 1 0] - [lindex $quadrants 0 0]}]
set channel_middle [expr {([lindex $quadrants 0 2] + [lindex $quadrants 1 0]) / 2}]

set tm1_width $::env(TM1_STRAP_WIDTH)
set tm1_spacing $::env(TM1_STRAP_SPACING)
set tm1_pitch [expr {$quad_pitch / round($quad_pitch / $::env(TM1_STRAP_PITCH))}]
set tm1_pitch [expr {round($tm1_pitch * 200) / 200.0}]
set tm1_pair [expr {2 * $tm1_width + $tm1_spacing}]
set tm1_offset [expr {fmod($channel_middle - $tm1_pair / 2 - $core_x, $tm1_pitch)}]
set tm1_offset [expr {round($tm1_offset * 200) / 200.0}]

set tm2_width $::env(TM2_STRAP_WIDTH)
set tm2_spacing $::env(TM2_STRAP_SPACING)
set tm2_pitch $::env(TM2_STRAP_PITCH)
set band_middle [expr {([lindex $quadrants 0 3] + [ord::dbu_to_microns [$core yMax]]) / 2}]
set tm2_offset [expr {fmod($band_middle - $tm2_width - $tm2_spacing / 2.0 - $core_y, $tm2_pitch)}]
set tm2_offset [expr {round($tm2_offset * 200) / 200.0}]
puts "TopMetal1 pairs every $tm1_pitch um from $tm1_offset um, TopMetal2 pairs every $tm2_pitch um from $tm2_offset um"

# CORE GRID
# The chip supply enters on the TopMetal2 straps, which are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
  -core_offsets $::env(RING_OFFSETS)
add_pdn_stripe -grid top -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch \
  -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
  -offset $tm2_offset -extend_to_core_ring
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
