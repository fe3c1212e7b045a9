# HOLD IN THE OTHER MODES
# The flow times the functional SDC, but shift mode has port delays of its own (no minimum on
# the event inputs), so hold is repaired under each other mode's SDC in turn. Such a session
# sees no functional setup, so it aims at the smaller HOLD_MODE_MARGIN. The functional SDC is
# read back last and its hold checked again.
foreach sdc $::env(HOLD_MODE_SDC_FILES) {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::env(HOLD_MODE_MARGIN)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
