# PORT PATHS
# Worst port paths of the event and stream interfaces on a sign-off layout at one corner, with
# the SDC read as sign-off reads it.
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::SIGNOFF_ROLE $::env(PATHS_ROLE)
set ::SCAN_EN 0
set ::SIGNOFF_CORNER $::env(PATHS_CORNER)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

proc worst {label args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no path for $label"
  }
  set path [lindex $ends 0]
  puts [format "PATH %s %.3f %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

if {$::env(PATHS_LEVEL) eq "ccr_top"} {
  worst ev_code_start_setup -from [get_ports ev_code_start] -path_delay max
  worst rdo_out_hold -to [get_ports {rdo_data* rdo_valid rdo_last}] -path_delay min
  worst rdo_out_setup -to [get_ports {rdo_data* rdo_valid rdo_last}] -path_delay max
  worst rdo_ready_hold -from [get_ports rdo_ready] -path_delay min
  worst rdo_ready_setup -from [get_ports rdo_ready] -path_delay max
} else {
  worst events_setup -from [get_ports {ev_valid* ev_time* ev_code_start}] -path_delay max
  worst events_hold -from [get_ports {ev_valid* ev_time* ev_code_start}] -path_delay min
}
