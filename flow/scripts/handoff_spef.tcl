set design $::env(DESIGN)
read_db $::env(ODB)

# the top's M8 and M9 take the extraction rules' resistance, as in its route stage
if {$::env(RC_TCL) ne ""} {
  source $::env(RC_TCL)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The platform's rules hold a single process corner, and sign-off times SS,
# TT and FF with that one set, so every corner's file is this extraction.
foreach corner $::env(CORNERS) {
  set spef $::env(SPEF_DIR)/${design}_$corner.spef
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}
