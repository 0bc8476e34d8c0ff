# ------------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed layout for its timing views
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances from the kit's RC settings, as sign-off extracts with them
set rc_file [open $::env(WIRE_RC_TCL)]
set vias 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
    eval $line
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  error "extract: no cut resistances in $::env(WIRE_RC_TCL)"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
