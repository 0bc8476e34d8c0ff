#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# slack.tcl  Flow slack against the pending list
# -----------------------------------------------------------------------------

# Usage: slack.tcl LEVEL STAGE_DIR PENDING
# Negative setup slack of a stage fails unless the pending list holds the row
# "LEVEL-flow-slack", and a row with nothing under it fails too.

lassign $argv level stage_dir pending
set report [file join $stage_dir reports wns.rpt]
set key    "$level-flow-slack"

if {![file readable $report]} {
    puts "slack: FAIL $level, no report $report"
    exit 1
}

set wns ""
set handle [open $report]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^wns max (-?[0-9.]+)$} [string trim $line] -> value]} {
        set wns $value
    }
}
close $handle
if {$wns eq ""} {
    puts "slack: FAIL $level, no 'wns max' line in $report"
    exit 1
}

set listed 0
set handle [open $pending]
foreach line [split [read $handle] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
        set listed 1
    }
}
close $handle

if {$wns < 0 && !$listed} {
    puts "slack: FAIL $level, WNS $wns ps in [file tail $stage_dir] and no pending row $key"
    exit 1
}
if {$wns >= 0 && $listed} {
    puts "slack: FAIL $level, WNS $wns ps met but the pending row $key remains"
    exit 1
}
puts "slack: PASS $level, WNS $wns ps in [file tail $stage_dir][expr {$listed ? ", listed as pending" : ""}]"
