#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# slack.tcl  Flow slack and router faults against the pending list
# -----------------------------------------------------------------------------

# Usage: slack.tcl LEVEL STAGE_DIR PENDING
# Negative setup or hold slack, or a router violation, of a stage fails
# unless the pending list holds the row LEVEL-flow-slack, LEVEL-flow-hold or
# LEVEL-flow-drc. A row with nothing under it is only noted, since the
# layout's figures near zero may fall either side in a rebuild. Hold and router
# faults count from the clock tree on, so a placement is judged on setup
# alone.

lassign $argv level stage_dir pending
set failed 0

proc fail {message} {
    puts "slack: FAIL $message"
    set ::failed 1
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

proc figure {path patterns} {
    if {![file readable $path]} {
        return ""
    }
    foreach line [read_lines $path] {
        foreach pattern $patterns {
            if {[regexp $pattern [string trim $line] -> value]} {
                return $value
            }
        }
    }
    return ""
}

if {![file readable $pending]} {
    puts "slack: FAIL no pending list $pending"
    exit 1
}
set listed {}
foreach line [read_lines $pending] {
    lappend listed [lindex [split [string trim $line]] 0]
}

# Setup and hold
set routed  [expr {[file tail $stage_dir] ne "place"}]
set reports [file join $stage_dir reports]
set checks [list \
    slack [file join $reports wns.rpt]      {{^wns max (-?[0-9.]+)$} {^worst slack max (-?[0-9.]+)$}} \
    hold  [file join $reports hold_wns.rpt] {{^worst slack min (-?[0-9.]+)$}}]
set figures {}
foreach {name path patterns} $checks {
    if {$name eq "hold" && !$routed} {
        continue
    }
    set value [figure $path $patterns]
    if {$value eq ""} {
        fail "$level, no $name figure in $path"
        continue
    }
    set key "$level-flow-$name"
    set is_listed [expr {$key in $listed}]
    if {$value < 0 && !$is_listed} {
        fail "$level, $name $value ps in [file tail $stage_dir] and no pending row $key"
    } elseif {$value >= 0 && $is_listed} {
        puts "slack: note $level, $name $value ps met, so the pending row $key can go"
    }
    lappend figures "$name $value ps"
}

# Router faults
set drc [file join $reports drc.rpt]
if {$routed} {
    if {![file readable $drc]} {
        fail "$level, no router report $drc"
    } else {
        set count 0
        foreach line [read_lines $drc] {
            if {[string match -nocase "*violation type*" $line]} {
                incr count
            }
        }
        set key "$level-flow-drc"
        set is_listed [expr {$key in $listed}]
        if {$count > 0 && !$is_listed} {
            fail "$level, $count router violations and no pending row $key"
        } elseif {$count == 0 && $is_listed} {
            puts "slack: note $level, no router violation, so the pending row $key can go"
        }
        lappend figures "$count router violations"
    }
}

if {$failed} {
    exit 1
}
puts "slack: PASS $level in [file tail $stage_dir]: [join $figures {, }]"
