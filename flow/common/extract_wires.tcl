# EXTRACTION
# Routed wires are extracted by OpenROAD's extractor with the kit's rules and the technology
# LEF's via resistances, as sign-off extracts them. The router's own extraction read the top's
# quadrant wires about 10% lighter, which left its slack on the dump data 0.46 ns kinder than
# sign-off's at 6.667 ns. Sign-off then times the slow corner on 1.12 times the extracted
# capacitance and the fast corner on 0.88 times, so each corner reads a copy of its own
# (SPEF_CAP_SCALE); the file as extracted serves the typical corner.
proc extract_wires {spef} {
  write_def $spef.def
  set ::env(EXTRACT_DEF) $spef.def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit flow/common/extract.tcl > $spef.log 2>@1
  file delete $spef.def
  set root [file rootname $spef]
  set in [open $spef r]
  set text [read $in]
  close $in
  foreach {corner scale} $::env(SPEF_CAP_SCALE) {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "extract_wires: no C_UNIT of 1 PF in $spef"
    }
    set copy [open ${root}_$corner.spef w]
    puts -nonewline $copy $scaled
    close $copy
  }
  read_wires $spef
}

proc read_wires {spef} {
  set root [file rootname $spef]
  foreach {corner scale} $::env(SPEF_CAP_SCALE) {
    read_spef -corner $corner ${root}_$corner.spef
  }
  if {[info exists ::fast_budget_scene]} {
    read_spef -corner $::fast_budget_scene ${root}_fast.spef
  }
}
