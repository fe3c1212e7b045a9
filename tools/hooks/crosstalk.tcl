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
