# TREE DRIVERS
# The builder bounds slew at the registers only. In one run the drivers of a level of the south
# tree each drove seven leaves from an inv_4, at 0.195 ns on the placement's estimate and
# 0.208 ns on the sign-off extraction, over the clock-path limit less the 20 ps kept in hand
# at the typical corner. A builder's driver whose pins see more than CTS_DRIVER_SLEW at the slow
# corner takes the next size up, before the lines are balanced.
estimate_parasitics -placement
set clock_sizes {1 2 4 8 16}
set clock_sized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$driver eq "" || [$driver isDoNotTouch] || $worst <= $::env(CTS_DRIVER_SLEW)
      || ![regexp {^clkbuf_} [$driver getName]]
      || ![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$driver getMaster] getName] -> family size]} {
    continue
  }
  set bigger [lindex $clock_sizes [expr {[lsearch $clock_sizes $size] + 1}]]
  if {$bigger ne ""} {
    replace_cell [$driver getName] ${family}_$bigger
    incr clock_sized
  }
}
puts "tree drivers: $clock_sized sized up over $::env(CTS_DRIVER_SLEW) ns"
