set ::SCAN_EN 0
source flow/common/open.tcl
source flow/common/extract_wires.tcl
set reports $::env(REPORTS_DIR)

# WIRING
# The spliced wiring must be whole: no open, no dead end, and no violation that the router's
# own check finds anywhere in the layout.
set faults [check_wiring -verbose]
detailed_route -check_only -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.rpt
check_placement -verbose
source flow/common/check_supply.tcl
puts "eco: $faults wiring faults"
if {$faults > 0} {
  error "eco: the spliced wiring has $faults faults"
}

# REPORTS ON EXTRACTED WIRES
# The SDC is read again once the wires are read, so that the port budgets count from the
# routed tree, as the flow's last stage has them.
extract_wires $::env(STAGE_OUT).spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_wires $::env(STAGE_OUT).spef
source flow/ccr_top/scenes.tcl
read_wires $::env(STAGE_OUT).spef
source flow/common/report_stage.tcl
source flow/ccr_top/report_clocks.tcl
