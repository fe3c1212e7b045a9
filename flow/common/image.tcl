read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set hidden {}
foreach control {{Nets/Signal} {Nets/Clock} {Nets/Power} {Nets/Ground} {Misc/Instances/Pin Names}
                 {Instances/Physical/Fill cell}} {
  lappend hidden -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE)

