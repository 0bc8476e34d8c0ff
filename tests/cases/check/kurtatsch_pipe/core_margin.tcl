# ------------------------------------------------------------------------------
# core_margin.tcl  Top row removed, so the north margin grows
# ------------------------------------------------------------------------------

set expect core-margin

foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == [$core yMax]} {
    odb::dbRow_destroy $row
  }
}
