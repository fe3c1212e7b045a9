# CROSSTALK TERMS
# The router adds crosstalk to its timing only under its sign-off aim. The aim's fitted terms
# (share, stacks, early edges, further holds) are kept off in both runs, because turning the
# crosstalk terms off also drops them and the difference would then carry them too.
proc crosstalk_setup {} {
  set_signoff_aim
  set_signoff_parts -fitted_terms 0
}

proc crosstalk_terms {state} {
  set_signoff_parts -crosstalk_terms [expr {$state eq "on" ? 1 : 0}]
}

# REPAIR WITH CROSSTALK
# Repairs on global routes and the ECO run under the same crosstalk terms. Every other part of
# the aim stays off, so that the repair changes only what the terms change, and the cures stay
# as the floorplan set them. Setup repair on global routes gives long late nets a rule that
# keeps the next tracks free, where that gains time, and may spend more area for time there
# (CROSSTALK_AREA_PER_PERIOD, in per cent of area for 1 % of period; the router's default is
# 1.2). The aim and the price are kept in the database, so both go back before it is saved.
proc crosstalk_repair_begin {} {
  set_signoff_aim
  set_signoff_parts -fitted_terms 0 -crosstalk_terms 1 -layout 0 -port_growth 0 -follow_tree 0 \
    -narrow_misses 0 -block_copies 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 -noise_cures 0
  set_opt_config -area_per_period $::env(CROSSTALK_AREA_PER_PERIOD) -wide_late_nets 1
}

proc crosstalk_repair_end {} {
  set_signoff_aim -off
  set_opt_config -area_per_period 1.2 -wide_late_nets 0
  set_signoff_parts -reset
  if {[info exists ::env(NOISE_CURES)] && !$::env(NOISE_CURES)} {
    set_signoff_parts -noise_cures 0
  }
}
