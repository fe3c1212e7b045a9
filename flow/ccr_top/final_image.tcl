read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Macros, cells and the clock nets. At this scale signal wires would cover everything.
set hidden {}
foreach control {{Nets/Signal} {Nets/Power} {Nets/Ground} {Misc/Instances/Pin Names} {Instances/Physical/Fill cell}} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden $::env(IMAGE)
