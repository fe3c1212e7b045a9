# EXTRACTION
# Routed wires are extracted by OpenROAD's extractor with the kit's rules and the technology
# LEF's via resistances, as sign-off extracts them. The router's own extraction read the top's
# quadrant wires about 10% lighter, which left its slack on the dump data 0.46 ns kinder than
# sign-off's at 6.667 ns.
proc extract_wires {spef} {
  write_def $spef.def
  set ::env(EXTRACT_DEF) $spef.def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit flow/common/extract.tcl > $spef.log 2>@1
  file delete $spef.def
  read_spef $spef
}
