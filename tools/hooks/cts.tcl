# ------------------------------------------------------------------------------
# cts.tcl  Clock tree options of the layout tool
# ------------------------------------------------------------------------------

# The builder trades skew for slack unless a limit bounds it
lappend cts_options -max_skew $::env(CTS_MAX_SKEW)
