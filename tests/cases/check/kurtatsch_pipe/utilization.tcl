# ------------------------------------------------------------------------------
# utilization.tcl  Core three rows lower, cells unchanged
# ------------------------------------------------------------------------------

set expect utilization

set limit [expr {[$core yMax] - 3 * 270}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $limit} {
    odb::dbRow_destroy $row
  }
}
