# ------------------------------------------------------------------------------
# no_layout.tcl  Layout file missing
# ------------------------------------------------------------------------------

set expect      cannot-run
set environment {CHECK_DEF /nonexistent/kurtatsch_pipe.def}
