# ------------------------------------------------------------------------------
# bumps.tcl  Bump feed points on the top's M9 straps
# ------------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUMP_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch $::env(BUMP_PITCH)
set pad   $::env(BUMP_PAD)
set layer $::env(BUMP_LAYER)
set nets  $::env(BUMP_NETS)

proc um {value} {
  expr {double($value) / $::dbu}
}

# ------------------------------------------------------------------------------
# Bump array
# ------------------------------------------------------------------------------

# As many bumps as fit with their pads inside the die, centred on it. The
# supplies alternate along both rows and columns.
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set columns    [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows       [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set x0         [expr {[um [$die xMin]] + ($die_width - ($columns - 1) * $pitch) / 2}]
set y0         [expr {[um [$die yMin]] + ($die_height - ($rows - 1) * $pitch) / 2}]

# ------------------------------------------------------------------------------
# Straps under each pad
# ------------------------------------------------------------------------------

# Every strap of the bump's own net that runs under its pad gets three feed
# points, at the pad's middle and a quarter pad either side of it.
foreach net_name $nets {
  set points($net_name) {}
  set straps($net_name) {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bumps: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend straps($net_name) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
  set straps($net_name) [lsort -real -index 0 $straps($net_name)]
}

set bumps 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [lindex $nets [expr {($row + $column) % [llength $nets]}]]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set found 0
    foreach strap $straps($net_name) {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2}]
      if {$centre < $x - $pad / 2 || $centre > $x + $pad / 2} {
        continue
      }
      foreach dy [list [expr {-$pad / 4}] 0 [expr {$pad / 4}]] {
        set py [expr {$y + $dy}]
        if {$py >= $bottom && $py <= $top} {
          lappend points($net_name) [format {["%s", %.3f, %.3f]} $layer $centre $py]
          incr found
        }
      }
    }
    if {$found == 0} {
      error [format "bumps: no %s strap on %s under the pad at (%.1f, %.1f)" $net_name $layer $x $y]
    }
    incr bumps
  }
}

# ------------------------------------------------------------------------------
# Sources in the sign-off configuration's form
# ------------------------------------------------------------------------------

set out [open $::env(BUMP_OUT) w]
puts $out "# [string repeat - 78]"
puts $out "# bumps.toml  Generated bump feed points, not to be edited"
puts $out "# [string repeat - 78]"
puts $out ""
puts $out [format "# Written by scripts/power/bumps.tcl from the top floorplan: die %.3f x %.3f um," $die_width $die_height]
puts $out [format "# %d x %d bumps at %g um, pads of %g um on %s, first bump %s at (%.3f, %.3f)." \
  $columns $rows $pitch $pad $layer [lindex $nets 0] $x0 $y0]
puts $out ""
puts $out "\[power\]"
foreach net_name $nets {
  puts $out "sources.$net_name = \["
  foreach point $points($net_name) {
    puts $out "    $point,"
  }
  puts $out "\]"
}
close $out

puts [format "bumps: %d bumps, %d x %d at %g um from (%.3f, %.3f)" $bumps $columns $rows $pitch $x0 $y0]
foreach net_name $nets {
  puts "bumps: $net_name [llength $points($net_name)] feed points"
}
