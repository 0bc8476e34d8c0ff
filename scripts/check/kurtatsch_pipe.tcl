# ------------------------------------------------------------------------------
# kurtatsch_pipe.tcl  Partition layout targets and macro checks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Requirements, Targets. The core rounds to whole rows and sites, which
# moves the utilization by less than a fifth of a point.
set start_utilization    0.62
set utilization_rounding 0.005
set top_layer            M6

# Specification, section 6.1
set supply_layers        {M1 M2 M5 M6}
set supply_pin_layer     M6
set strap_table {
  M5  0.12   5.376
  M6  0.288  5.376
}

# Specification, sections 5.1 and 5.2
set core_margin          1.08
set aspect               0.95
set aspect_rounding      0.01

# Specification, section 5.4, and Interface Specification, section 2.2
set pin_table {
  north M5 {core_clk core_rst_n ring_clk ring_rst_n test_mode scan_en scan_in scan_out
            desc_valid desc_data desc_ready bist_run bist_done bist_fail}
  south M5 {dec_valid dec_data occ_valid occ_data}
  west  M4 {ring_in_valid ring_in_data}
  east  M4 {ring_out_valid ring_out_data}
}

# Specification, section 5.5: instance, master, edge, half, orientation and
# centre as a share of the core height
set macro_table {
  *window*0*     fakeregfile_128x64  west  north  MY  0.75
  *window*1*     fakeregfile_128x64  east  north  R0  0.75
  *packet_sram*  fakeregfile_32x46   west  south  MY  0.25
  *byte_sram*    fakeregfile_32x46   east  south  R0  0.25
}
set macro_step           2.16
set macro_halo           1.08
set hold_strip_depth     {fakeregfile_128x64 2.23 fakeregfile_32x46 3.22}
set hold_strip_fill      0.70

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

set height_over_width [expr {[height $core] / [width $core]}]
result [expr {abs($height_over_width - $aspect) <= $aspect_rounding}] aspect \
  [format "core height over width %.3f" $height_over_width] "$aspect within $aspect_rounding"

set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
result [expr {[lsort -unique $margins] eq [list [dbu $core_margin]]}] core-margin \
  "west, south, east and north [join [lmap margin $margins {format %.3f [um $margin]}] {, }] um" \
  "$core_margin um on each side"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

result [expr {[llength $macros] == [llength $macro_table] / 6}] macro-count \
  "[llength $macros] macros" "[expr {[llength $macro_table] / 6}] macros"

set step   [dbu $macro_step]
set placed [dict create]
foreach {pattern master_name edge half orientation centre_share} $macro_table {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result 0 macro "'$pattern' names [llength $found] macros" "one macro"
    continue
  }
  set inst [lindex $found 0]
  set box  [$inst getBBox]
  dict set placed $inst [list $edge $master_name]

  set flush [expr {$edge eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set planned_centre [expr {[$core yMin] + $centre_share * ([$core yMax] - [$core yMin])}]
  set on_step [expr {[$box yMin] % $step == 0}]
  set ok [expr {[[$inst getMaster] getName] eq $master_name && [$inst getOrient] eq $orientation &&
                $flush && abs($centre - $planned_centre) <= $step && $on_step}]
  result $ok macro \
    [format "%s %s %s, %s, centre %.2f um, origin y %.2f um" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {$flush ? "flush with the $edge edge" : "not flush with the $edge edge"}] \
      [um $centre] [um [$box yMin]]] \
    [format "%s %s flush %s, centre %.2f um within %.2f, origin on %.2f um" $master_name $orientation $edge \
      [um $planned_centre] $macro_step $macro_step]
}

# Macros on one edge keep both halos and a channel of rows between them
set gaps {}
set narrow {}
foreach edge {west east} {
  set column {}
  dict for {inst info} $placed {
    if {[lindex $info 0] eq $edge} {
      lappend column [list $inst [[$inst getBBox] yMin]]
    }
  }
  set column [lsort -integer -index 1 $column]
  for {set index 1} {$index < [llength $column]} {incr index} {
    set lower [[lindex $column [expr {$index - 1}] 0] getBBox]
    set upper [[lindex $column $index 0] getBBox]
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    lappend gaps [format "%s %.2f um" $edge $gap]
    if {$gap < 2 * $macro_halo} {
      lappend narrow $edge
    }
  }
}
result [expr {$gaps ne {} && $narrow eq {}}] macro-channels "[join $gaps {, }]" \
  [format "at least two halos, %.2f um" [expr {2 * $macro_halo}]]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo [dbu $macro_halo]
set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend strips [$blockage getBBox]
  }
}

# Each macro has a strip in front of its pins, which face the core. The
# strip starts just outside the halo.
set strip_of [dict create]
set strip_faults {}
dict for {inst info} $placed {
  lassign $info edge master_name
  set box [$inst getBBox]
  set front [expr {$edge eq "west" ? [$box xMax] : [$box xMin]}]
  set match NULL
  foreach strip $strips {
    set near [expr {$edge eq "west" ? abs([$strip xMin] - $front) : abs([$strip xMax] - $front)}]
    if {$near <= 2 * $halo && [$strip yMin] <= [$box yMin] && [$strip yMax] >= [$box yMax]} {
      set match $strip
    }
  }
  if {$match eq "NULL"} {
    lappend strip_faults "[$inst getName] has no strip"
    continue
  }
  dict set strip_of $inst $match
  set depth [width $match]
  set needed [dict get $hold_strip_depth $master_name]
  if {$depth < $needed - 0.005} {
    lappend strip_faults [format "%s strip %.2f um deep" [$inst getName] $depth]
  }
}

# Halos and strips as plain coordinates, since every cell is tested
set halo_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set strip_boxes {}
dict for {macro strip} $strip_of {
  lappend strip_boxes [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]]
}

set in_halo {}
set strip_used 0
foreach inst [$block getInsts] {
  if {![is_logic [$inst getMaster]]} {
    continue
  }
  set box [$inst getBBox]
  set left   [$box xMin]
  set bottom [$box yMin]
  set right  [$box xMax]
  set top    [$box yMax]
  foreach area $halo_boxes {
    lassign $area x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      lappend in_halo [$inst getName]
    }
  }
  foreach area $strip_boxes {
    lassign $area x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      incr strip_used [expr {(min($right, $x1) - max($left, $x0)) * (min($top, $y1) - max($bottom, $y0))}]
    }
  }
}
set strip_used [expr {$strip_used / double($dbu) / $dbu}]
result [expr {$in_halo eq {}}] halo "[llength $in_halo] cells within $macro_halo um of a macro[sample $in_halo]" \
  "no cell in a $macro_halo um halo"

set strip_area 0.0
dict for {macro strip} $strip_of {
  set strip_area [expr {$strip_area + [box_area $strip]}]
}
set fill [expr {$strip_area > 0 ? $strip_used / $strip_area : 1.0}]
set depths [join [lmap {name depth} $hold_strip_depth {format "%s %.2f um" $name $depth}] ", "]
result [expr {[dict size $strip_of] == [dict size $placed] && $strip_faults eq {} && $fill <= $hold_strip_fill}] hold-room \
  [format "%d strips of %.1f um2, %.0f%% taken%s" [dict size $strip_of] $strip_area [expr {100 * $fill}] [sample $strip_faults]] \
  [format "a strip per macro, %s deep, at most %.0f%% taken" $depths [expr {100 * $hold_strip_fill}]]

# ------------------------------------------------------------------------------
# Ring pins
# ------------------------------------------------------------------------------

# The ring enters between the west macros and leaves between the east ones
set outside {}
foreach {edge ports} {west {ring_in_valid ring_in_data} east {ring_out_valid ring_out_data}} {
  set column {}
  dict for {inst info} $placed {
    if {[lindex $info 0] eq $edge} {
      lappend column [list [$inst getBBox] [[$inst getBBox] yMin]]
    }
  }
  if {[llength $column] != 2} {
    lappend outside "$edge edge has [llength $column] macros"
    continue
  }
  set column [lsort -integer -index 1 $column]
  set low  [[lindex $column 0 0] yMax]
  set high [[lindex $column 1 0] yMin]
  foreach bterm [$block getBTerms] {
    if {[port_name $bterm] ni $ports} {
      continue
    }
    set box [pin_box $bterm]
    if {$box eq "NULL"} {
      continue
    }
    if {[$box yMin] < $low || [$box yMax] > $high} {
      lappend outside [$bterm getName]
    }
  }
}
result [expr {$outside eq {}}] ring-pins "[llength $outside] ring pins outside the gap between their macros[sample $outside]" \
  "ring_in between the west macros, ring_out between the east ones"
