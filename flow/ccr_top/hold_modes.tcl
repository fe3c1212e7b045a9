# HOLD IN THE OTHER MODES
# Shift mode has its own port delays and period, so hold is repaired under its SDC too, with
# scan_en held as sign-off holds it. The functional SDC is read last, and its hold is
# repaired again in case a shift buffer moved it.
foreach sdc $::env(HOLD_MODE_SDC_FILES) {
  set ::SCAN_EN 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
set ::SCAN_EN 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
