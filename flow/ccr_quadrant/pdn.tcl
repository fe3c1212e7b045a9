# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the supply pins, and the top reaches them from TopMetal2 by vias.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) -pitch $::env(TM1_STRAP_PITCH) \
  -spacing [expr {$::env(TM1_STRAP_PITCH) / 2 - $::env(TM1_STRAP_WIDTH)}] -offset $::env(TM1_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM's supply pins stand upright on Metal4 along its pin edge, 47 um long. Metal5 straps
# over the SRAM repeat every 37.8 um, so each pin is crossed by a strap of its net, and the
# TopMetal1 straps above take them to the core grid.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_STRAP_WIDTH) -pitch $::env(M5_STRAP_PITCH) \
  -spacing [expr {$::env(M5_STRAP_PITCH) / 2 - $::env(M5_STRAP_WIDTH)}] -offset $::env(M5_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
