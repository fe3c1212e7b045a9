# SPARE PROTECTION
# Spare gates, their ties and tie nets are dont_touch, so that no repair uses, moves or splits
# them. Any stage that clears dont_touch sources this again. Spare flops stay free.
set protected_cells 0
set protected_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  incr protected_cells
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
    incr protected_nets
  }
}
puts "spare protection: $protected_cells cells and $protected_nets tie nets dont_touch"
