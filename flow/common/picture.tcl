# ------------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed level
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

save_image -resolution 0.05 $::env(PICTURE)
