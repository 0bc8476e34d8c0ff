# ------------------------------------------------------------------------------
# make_case.tcl  Bad layout made from a good one by one edit
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_SOURCE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

proc dbu {um} {
  expr {round($um * $::dbu)}
}

proc find_macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# Logic cells, without taps, fill and blocks
proc logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

# A port's pin moves to a new centre, and to a new layer if one is given
proc move_pin {name x y {layer_name {}}} {
  set bterm [$::block findBTerm $name]
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [expr {$layer_name eq {} ? [$box getTechLayer] : [$::tech findLayer $layer_name]}]
  set half_width  [expr {([$box xMax] - [$box xMin]) / 2}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
  set status [$bpin getPlacementStatus]
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half_width}] [expr {$y - $half_height}] \
                                 [expr {$x + $half_width}] [expr {$y + $half_height}]
  $bpin setPlacementStatus $status
}

proc pin_centre {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_stripe {net_name layer_name left bottom right top} {
  set net   [$::block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$::tech findLayer $layer_name] $left $bottom $right $top STRIPE
}

proc shift_inst {inst dx dy} {
  set origin [$inst getOrigin]
  $inst setOrigin [expr {[lindex $origin 0] + $dx}] [expr {[lindex $origin 1] + $dy}]
}

# ------------------------------------------------------------------------------
# Case
# ------------------------------------------------------------------------------

# A case sets the checks that must fail and any settings it changes
# Firm blocks are freed for the edit and fixed again after it
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm [$inst getName]
  }
}

set expect      {}
set environment {}
source $::env(CASE_SCRIPT)

foreach name $firm {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus FIRM
  }
}
if {$expect eq {}} {
  error "case names no check that must fail"
}

write_def $::env(CASE_OUT).def
set handle [open $::env(CASE_OUT).expect w]
puts $handle $expect
close $handle
set handle [open $::env(CASE_OUT).env w]
dict for {name value} $environment {
  puts $handle "$name=$value"
}
close $handle
