# CLOCKS WITH THE QUADRANT LEAVES
# Latency and skew with the quadrants' own tree delay added at their gclk pins, from their views.
set out [open $::env(REPORTS_DIR)/$::env(STAGE_NAME)_clock_leaves.rpt w]
foreach scene {slow fast} {
  foreach command {report_clock_latency report_clock_skew} {
    with_output_to_variable text [list $command -include_internal_latency -scenes $scene -digits 3]
    puts $out "$scene $command\n$text"
  }
}
close $out
