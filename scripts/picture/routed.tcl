# ------------------------------------------------------------------------------
# routed.tcl  Picture of a routed level without its upper grid
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Routing and fill cover the strip, so the picture shows the cells alone
set options {}
foreach control $::env(PICTURE_HIDE) {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
