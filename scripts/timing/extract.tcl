# ------------------------------------------------------------------------------
# extract.tcl  Top parasitics from the layout's own DEF
# ------------------------------------------------------------------------------

# Stands in for the sign-off extraction until the top has a sign-off run.
# A routed DEF is extracted from its wires, a placed one is estimated from
# its placement, and the flat run's record says which was used.
set def_file   $::env(FLAT_EXTRACT_DEF)
set spef_file  $::env(FLAT_EXTRACT_SPEF)
set method     $::env(FLAT_EXTRACT_METHOD)

foreach file [concat $::env(FLAT_EXTRACT_LEFS) $::env(FLAT_EXTRACT_LIBS) $::env(FLAT_EXTRACT_RULES) $def_file] {
    if {![file readable $file]} {
        puts "flat timing: missing input $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

foreach lef $::env(FLAT_EXTRACT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_EXTRACT_LIBS) {
    read_liberty $lib
}
read_def $def_file

# Layer resistance and capacitance of the kit
source $::env(WIRE_RC_TCL)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

file mkdir [file dirname $spef_file]

switch $method {
    routing {
        extract_parasitics -ext_model_file $::env(FLAT_EXTRACT_RULES)
        write_spef $spef_file
    }
    placement {
        estimate_parasitics -placement -spef_file $spef_file
    }
    default {
        puts "flat timing: unknown extraction method $method"
        exit 1
    }
}

puts "flat timing: $method parasitics of $def_file in $spef_file"
