# NOISE CURES
# Left alone, the router's repair also buffers reset nets and nets into or over blocks for
# crosstalk, which no limit asks for. The setting is kept in the database.
if {[info exists ::env(NOISE_CURES)] && !$::env(NOISE_CURES)} {
  set_signoff_parts -noise_cures 0
}
