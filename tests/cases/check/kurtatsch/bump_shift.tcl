# ------------------------------------------------------------------------------
# bump_shift.tcl  Bump feed points moved half a pitch east
# ------------------------------------------------------------------------------

set expect      bumps
set environment [list CHECK_BUMPS $::env(CASE_OUT).bumps.toml]

set input  [open $::env(CHECK_BUMPS)]
set output [open $::env(CASE_OUT).bumps.toml w]
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*\[\s*"\w+"\s*,\s*)([-0-9.]+)(.*)$} $line -> head x tail]} {
    set line [format "%s%.3f%s" $head [expr {$x + 25.0}] $tail]
  }
  puts $output $line
}
close $input
close $output
