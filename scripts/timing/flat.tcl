# ------------------------------------------------------------------------------
# flat.tcl  Flat timing of one mode at one corner
# ------------------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "flat timing: $name is not set"
    }
    return $::env($name)
}

proc require {files} {
    if {![llength $files]} {
        error "flat timing: an input is not given"
    }
    foreach file $files {
        if {![file readable $file]} {
            error "flat timing: missing input $file"
        }
    }
}

# First group of each line of a report that matches the pattern
proc report_lines {file pattern} {
    set channel [open $file]
    set found {}
    foreach line [split [read $channel] \n] {
        if {[regexp $pattern $line match value]} {
            lappend found $value
        }
    }
    close $channel
    return $found
}

# A port's net has the port's name
proc has_load {name} {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    expr {[llength $loads] > 0}
}

set start [clock seconds]
proc step {name} {
    puts "flat timing: $name after [expr {[clock seconds] - $::start}] s"
}

set mode            [setting FLAT_MODE]
set corner          [setting FLAT_CORNER]
set out_dir         [setting FLAT_OUT]
set top             [setting FLAT_TOP]
set libs            [setting FLAT_LIBS]
set netlists        [setting FLAT_NETLISTS]
set top_spef        [setting FLAT_SPEF]
set block_spef      [setting FLAT_BLOCK_SPEF]
set pipe_instances  [setting FLAT_BLOCK_INSTANCES]
set sdc_files       [setting FLAT_SDC]
set block_sdc       [setting FLAT_BLOCK_SDC]
set path_count      [setting FLAT_PATHS]

file mkdir $out_dir
file delete -force $out_dir/summary.tsv $out_dir/boundary.tsv

if {[catch {

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

require [concat $libs $netlists $sdc_files]

foreach lib $libs {
    read_liberty $lib
}

# OpenROAD links into its database and needs the LEF views, OpenSTA does not.
# Its link must keep the hierarchy, or read_spef -path finds no partition.
set openroad [llength [info commands read_lef]]

if {$openroad} {
    set lefs [setting FLAT_LEFS]
    require $lefs
    foreach lef $lefs {
        read_lef $lef
    }
}

foreach netlist $netlists {
    read_verilog $netlist
}

if {$openroad} {
    link_design -hier $top
} else {
    link_design $top
}

step linked

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Nets are kept whole as read. With -reduce each level's part of a net that
# crosses a partition port is reduced alone and the two are never joined.
require $top_spef
read_spef $top_spef

if {[llength $pipe_instances]} {
    require $block_spef
}
foreach instance $pipe_instances {
    read_spef -path $instance $block_spef
}

step "parasitics read"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built clock tree. At
# the top they count from the reference register that the top's own timing
# of this mode and corner chose, read from its constraints as applied.
set ::clock_tree_built 1

set port_sdc [setting FLAT_PORT_SDC]
if {$port_sdc ne ""} {
    require $port_sdc
    set ::flat_port_reference [dict create]
    set channel [open $port_sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
            if {![dict exists $::flat_port_reference $clock]} {
                dict set ::flat_port_reference $clock $pin
                puts "flat timing: $clock budgets count from $pin"
            }
        }
    }
    close $channel
    if {![dict exists $::flat_port_reference core_clk]} {
        error "flat timing: no core_clk reference register in $port_sdc"
    }
}

foreach sdc $sdc_files {
    read_sdc $sdc
}

if {[llength $pipe_instances]} {
    require $block_sdc
    source $block_sdc
}

set_propagated_clock [all_clocks]

step "constraints read"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_parasitic_annotation -report_unannotated > $out_dir/parasitics.rpt
# Registers without a clock and ports or endpoints without a constraint would
# pass unseen, so they fail. A register reached by two clocks is timed twice,
# which is only pessimistic, and is reported.
check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -no_output_delay \
    -loops -generated_clocks > $out_dir/check_setup.rpt
check_setup -verbose -multiple_clock > $out_dir/multiple_clocks.rpt

report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/hold.rpt

report_worst_slack -max -digits 1 >  $out_dir/slack.rpt
report_worst_slack -min -digits 1 >> $out_dir/slack.rpt
report_tns -max -digits 1         >> $out_dir/slack.rpt
report_tns -min -digits 1         >> $out_dir/slack.rpt

step "reports written"

# ------------------------------------------------------------------------------
# Partition boundary
# ------------------------------------------------------------------------------

# Worst slack of the paths through each group of partition pins, for the
# comparison of the partition's timing views with the flat strip
set boundary_groups {
    ring_in      {ring_in_valid ring_in_data[*]}
    ring_out     {ring_out_valid ring_out_data[*]}
    lane_in      {desc_valid desc_data[*]}
    lane_ready   {desc_ready}
    occupancy    {occ_valid occ_data[*]}
    decisions    {dec_valid dec_data[*]}
    bist_run     {bist_run}
    bist_status  {bist_done bist_fail[*]}
    scan_in      {scan_in[*]}
    scan_out     {scan_out[*]}
}

set boundary_instances [setting FLAT_BOUNDARY]
if {[llength $boundary_instances]} {
    set boundary [open $out_dir/boundary.tsv.new w]
    puts $boundary "group\tside\tslack\tstart\tend"
    foreach {group patterns} $boundary_groups {
        set pins {}
        foreach instance $boundary_instances {
            foreach pattern $patterns {
                set pins [concat $pins [get_pins -quiet $instance/$pattern]]
            }
        }
        if {![llength $pins]} {
            error "no partition pins for the boundary group $group"
        }
        foreach {side name} {max setup min hold} {
            set worst [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
            if {[llength $worst]} {
                set path [lindex $worst 0]
                puts $boundary [join [list $group $name [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]] \t]
            } else {
                puts $boundary [join [list $group $name none - -] \t]
            }
        }
    }
    close $boundary
    file rename -force $out_dir/boundary.tsv.new $out_dir/boundary.tsv
    step "boundary written"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set summary [open $out_dir/summary.tsv.new w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "netlists\t$netlists"
puts $summary "spef\t$top_spef"
puts $summary "block_spef\t$block_spef"
puts $summary "instances\t[llength [get_cells -hierarchical *]]"

foreach {side name} {max setup min hold} {
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $worst]} {
        set path [lindex $worst 0]
        puts $summary "${name}_wns\t[get_property $path slack]"
        puts $summary "${name}_start\t[get_full_name [get_property $path startpoint]]"
        puts $summary "${name}_end\t[get_full_name [get_property $path endpoint]]"
    } else {
        puts $summary "${name}_wns\tnone"
    }

    # A latch that borrows time shows a slack of exactly 0, which is met
    set total      0.0
    set violations 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -slack_max 0] {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr violations
        }
    }
    puts $summary "${name}_tns\t$total"
    puts $summary "${name}_violations\t$violations"
}

# Unread inputs have no wire, so only drivers with a load must be annotated
set unannotated 0
set unloaded    0
foreach name [report_lines $out_dir/parasitics.rpt {^ (\S+)$}] {
    if {[has_load $name]} {
        incr unannotated
    } else {
        incr unloaded
    }
}
puts $summary "unannotated\t$unannotated"
puts $summary "unannotated_unloaded\t$unloaded"

# Scan enable is held low in every mode but shift, so an SI pin fed only by
# a false-pathed scan input carries no data there and may stay unconstrained
set scan_held [expr {$mode ne "shift"}]
set issues    0
set excused   0
set heading   ""
set channel   [open $out_dir/check_setup.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {There (?:are|is) (\d+) (.*)\.$} $line match count heading]} {
        continue
    }
    if {![regexp {^\s+(\S+)$} $line match item]} {
        continue
    }
    if {$scan_held && [string match "unconstrained endpoint*" $heading] && [string match */SI $item]} {
        incr excused
    } else {
        incr issues
    }
}
close $channel
puts $summary "check_setup\t$issues"
puts $summary "scan_inputs_unconstrained\t$excused"

set pins [report_lines $out_dir/multiple_clocks.rpt {There (?:are|is) (\d+)}]
puts $summary "multiple_clocks\t[expr {[llength $pins] ? [lindex $pins 0] : 0}]"

close $summary
file rename -force $out_dir/summary.tsv.new $out_dir/summary.tsv

} message]} {
    puts "flat timing: $mode $corner failed: $message"
    exit 1
}

puts "flat timing: $mode $corner done after [expr {[clock seconds] - $start}] s, figures in $out_dir/summary.tsv"
