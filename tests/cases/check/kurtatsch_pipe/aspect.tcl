# ------------------------------------------------------------------------------
# aspect.tcl  Core twelve rows lower
# ------------------------------------------------------------------------------

set expect {aspect utilization}

set limit [expr {[$core yMax] - 12 * 270}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $limit} {
    odb::dbRow_destroy $row
  }
}
