# ------------------------------------------------------------------------------
# static.tcl  Repeater chains on static test control nets
# ------------------------------------------------------------------------------

# Test mode is held by case analysis in every mode, so the repairs see no
# slew on its net, which reached the east partition with 4.5 ns. Each such
# net is cut into stretches along the strip, and a chain of repeaters drives
# one stretch each.
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set step  [flow_dbu $::env(STATIC_STEP)]

foreach port_name $::env(STATIC_PORTS) {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "static: no port $port_name"
  }
  set net [$port getNet]

  # Past the port buffer
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [matches_any [[[[lindex $loads 0] getInst] getMaster] getName] {BUF* HB*}]} {
    set buffer [[lindex $loads 0] getInst]
    set net [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }

  # Stretches, west to east
  set stretches [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend stretches [expr {($x - [$core xMin]) / $step}] [list $iterm $x $y]
    $iterm disconnect
  }

  set master [[ord::get_db] findMaster $::env(STATIC_BUFFER)]
  if {$master eq "NULL"} {
    error "static: no cell $::env(STATIC_BUFFER)"
  }
  # Stretches without loads get a repeater too, on the line between their
  # neighbours, so that no wire of the chain is longer than a stretch
  set previous {}
  foreach index [lsort -integer [dict keys $stretches]] {
    set pins [dict get $stretches $index]
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double([llength $pins]))}]
    if {$previous ne {}} {
      lassign $previous last_index last_x last_y
      for {set empty [expr {$last_index + 1}]} {$empty < $index} {incr empty} {
        set share [expr {double($empty - $last_index) / ($index - $last_index)}]
        dict set stretches $empty [list [list NULL [expr {round($last_x + ($x - $last_x) * $share)}] \
                                               [expr {round($last_y + ($y - $last_y) * $share)}]]]
      }
    }
    set previous [list $index $x $y]
  }

  set input $net
  set count 0
  foreach index [lsort -integer [dict keys $stretches]] {
    set pins [dict get $stretches $index]
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double([llength $pins]))}]
    set name   static_${port_name}_$count
    set inst   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach pin $pins {
      if {[lindex $pin 0] ne "NULL"} {
        [lindex $pin 0] connect $output
      }
    }
    set input $output
    incr count
  }
  puts "static: $port_name drives [llength $loads] pins through $count repeaters"
}
