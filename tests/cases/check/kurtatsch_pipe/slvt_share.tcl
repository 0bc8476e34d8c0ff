# ------------------------------------------------------------------------------
# slvt_share.tcl  Regular cells swapped to SLVT until 30%
# ------------------------------------------------------------------------------

set expect slvt-share

set cells [logic_cells]
set wanted [expr {int(0.30 * [llength $cells])}]
set count 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr count
  }
}
foreach inst $cells {
  if {$count >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[string match *_R $name]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $name _SL]]
    incr count
  }
}
