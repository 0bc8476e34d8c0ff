# ------------------------------------------------------------------------------
# no_netlist.tcl  Synthesized netlist missing
# ------------------------------------------------------------------------------

set expect      cannot-run
set environment {CHECK_NETLIST /nonexistent/kurtatsch_pipe.v}
