# ------------------------------------------------------------------------------
# partitions.sdc  Partition constraints inside the flat strip
# ------------------------------------------------------------------------------

# The top's mode SDC has been read. This file adds what the partition's own
# mode SDC holds on its inner pins and cells: case analysis, the register
# file derate and the crossing exceptions. Its port budgets do not apply,
# because the top's registers and wires now drive those ports.
set pipe_sdc_dir constraints/kurtatsch_pipe
set pipe_mode    $::env(FLAT_MODE)

# ------------------------------------------------------------------------------
# Lines taken from the partition's own files
# ------------------------------------------------------------------------------

# Lines are picked by pattern, so that a new case or exception in the
# partition's files reaches this run without an edit here.
proc pipe_lines {file pattern} {
    set channel [open $file]
    set picked {}
    foreach line [split [read $channel] \n] {
        if {[regexp $pattern $line]} {
            lappend picked $line
        }
    }
    close $channel
    return $picked
}

set pipe_cases     [pipe_lines $pipe_sdc_dir/$pipe_mode.sdc {^set_case_analysis .*get_pins}]
set pipe_derates   [pipe_lines $pipe_sdc_dir/clocks.sdc {^set_timing_derate .*get_lib_cells}]
set pipe_crossings [llength [pipe_lines $pipe_sdc_dir/$pipe_mode.sdc {^source .*crossings\.sdc}]]

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# Library cell derates hold for every copy, so they are set once
foreach line $pipe_derates {
    eval $line
}

# ------------------------------------------------------------------------------
# Each partition copy
# ------------------------------------------------------------------------------

foreach instance $pipe_instances {
    current_instance $instance

    foreach line $pipe_cases {
        eval $line
    }

    # The crossing bound is the top mode's core_clk period
    if {$pipe_crossings} {
        source $pipe_sdc_dir/crossings.sdc
    }

    current_instance
}
