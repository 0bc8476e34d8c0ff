# ------------------------------------------------------------------------------
# no_bumps.tcl  Bump feed point file missing
# ------------------------------------------------------------------------------

set expect      cannot-run
set environment {CHECK_BUMPS /nonexistent/bumps.toml}
