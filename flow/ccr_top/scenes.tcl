# FAST CORNER'S BUDGETS
# The flow's two corners share one reading of the SDC at the slow corner's budgets. For the
# reports a third scene times the fast libraries under the fast corner's own reading, as
# sign-off times that corner. Repair does not run with it.
set ::budget_corner slow
read_sdc -mode func $::env(SDC_FILE)
set_mode func
set_propagated_clock [all_clocks]
set ::budget_corner fast
read_sdc -mode func_fast $::env(SDC_FILE)
set_mode func_fast
set_propagated_clock [all_clocks]
if {![info exists ::fast_budget_scene]} {
  define_scene fast_budget -mode func_fast -liberty [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_LIB_FILES)]
  set ::fast_budget_scene fast_budget
}
set_mode func
set ::budget_corner slow
