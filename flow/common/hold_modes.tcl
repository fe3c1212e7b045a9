# HOLD IN THE OTHER MODES
# The flow times the functional SDC, but shift mode has port delays of its own, so hold is
# repaired under each other mode's SDC in turn, with scan_en held where sign-off holds it
# (HOLD_MODE_SCAN_EN). The functional SDC is read back last and its hold checked again.
foreach sdc $::env(HOLD_MODE_SDC_FILES) {
  if {[info exists ::env(HOLD_MODE_SCAN_EN)]} {
    set ::SCAN_EN $::env(HOLD_MODE_SCAN_EN)
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  repair_hold $::env(HOLD_MODE_MARGIN)
}
if {[info exists ::env(HOLD_MODE_SCAN_EN)]} {
  set ::SCAN_EN 0
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_hold $::env(HOLD_SLACK_MARGIN)
