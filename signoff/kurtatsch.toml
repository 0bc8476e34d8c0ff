# ------------------------------------------------------------------------------
# kurtatsch.toml  Top sign-off configuration
# ------------------------------------------------------------------------------

# The bump feed points are read off the floorplan's M9 straps into their own file
include = ["signoff/kurtatsch.limits.toml", "scripts/power/bumps.toml"]
design  = "design.json"

# Each mode's constraint audit takes about 56 of its 60 minutes at the
# default patience of 3, and it timed out on a busy machine
patience = 5

[vars]
flow = "build/flow/kurtatsch"
pipe = "build/flow/kurtatsch_pipe"
kit  = "$FLOW_HOME/platforms/asap7"

[files]
synth = "$flow/synth/kurtatsch.v"
def   = "$flow/final/kurtatsch.def"
gds   = "$flow/final/kurtatsch.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kurtatsch/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kurtatsch/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/kurtatsch/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/kurtatsch/bist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "desc_ready*"
output_ns = [0.0, 0.375]

# Shift keeps the functional budgets, since the neighbouring blocks drive and
# sample these ports from the same registers as in mission mode.
[[timing.port]]
name     = "desc_valid*"
modes    = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name     = "desc_data*"
modes    = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name     = "occ_*"
modes    = ["shift"]
input_ns = [0.0, 0.415]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
output_ns = [0.0, 0.335]

# Each scan chain ends at a core_clk flop, without a lockup latch
[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 25.0]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------------------------
# Hardened partition and register files
# ------------------------------------------------------------------------------

[[macro]]
name = "kurtatsch_pipe"
lef  = "$pipe/abstract/kurtatsch_pipe.lef"
gds  = "$pipe/final/kurtatsch_pipe.gds"
lib  = { slow = "$pipe/abstract/kurtatsch_pipe_slow.lib", typical = "$pipe/abstract/kurtatsch_pipe_typical.lib", fast = "$pipe/abstract/kurtatsch_pipe_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$kit/lef/fakeregfile_128x64.lef"
lib   = { slow = "$kit/lib/NLDM/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "$kit/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$kit/lef/fakeregfile_32x46.lef"
lib   = { slow = "$kit/lib/NLDM/fakeregfile_32x46.lib", typical = "build/views/fakeregfile_32x46.lib", fast = "$kit/lib/NLDM/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n", "tap_trst_n"]
to     = ["u_reset_tree.u_core_sync.sync_stage0", "u_reset_tree.u_ring_sync.sync_stage0", "u_reset_tree.u_tap_sync.sync_stage0"]
reason = "asynchronous reset pins, each into a two-stage synchroniser of its own clock at the west end"

[[crossing]]
scheme = "synchroniser"
from   = ["tap_trst_n", "tap_tck"]
to     = ["u_bist_sync.u_run_sync.sync_stage0"]
reason = "BIST arming counts TCK edges while TRST is low, so both pins are synchronised into the core domain at the west end, the TCK pin as data held low in the test modes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_run", "u_tap.reset_state"]
reason = "MBIST run bit and Test-Logic-Reset flag, both TAP registers, into the core domain for arming"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_status_west.stage", "u_bist_status_east.stage"]
reason = "MBIST done and fail are registered at the top, held until the next run and enter the TCK domain bit by bit, done one stage after fail"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, including the hop out of each partition chain"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_pipe*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the partitions' scan_in pins, tied low in the RTL, then take the top's scan_in ports, and with scan enable low no partition register samples them"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_pipe*.scan_in"]
modes  = ["func", "capture", "bist"]
reason = "each top chain enters its partition chain straight from its scan_in pin; outside shift mode scan enable is low, so no register samples the pin"
