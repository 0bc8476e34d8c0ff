# ------------------------------------------------------------------------------
# picture.tcl  Layout picture of a placed level
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Microns per pixel; the committed pictures use a coarser value
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}]
save_image -resolution $resolution $::env(PICTURE)
