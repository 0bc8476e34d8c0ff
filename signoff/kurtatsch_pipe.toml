# ------------------------------------------------------------------------------
# kurtatsch_pipe.toml  Partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/kurtatsch_pipe.limits.toml"
design  = "designs/kurtatsch_pipe.json"

[vars]
flow = "build/flow/kurtatsch_pipe"
kit  = "$FLOW_HOME/platforms/asap7"

[files]
synth = "$flow/synth/kurtatsch_pipe.v"
def   = "$flow/final/kurtatsch_pipe.def"
gds   = "$flow/final/kurtatsch_pipe.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kurtatsch_pipe/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kurtatsch_pipe/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/kurtatsch_pipe/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/kurtatsch_pipe/bist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "desc_ready"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "dec_*"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.420]

[[timing.port]]
name     = "occ_*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = "ring_in_*"
input_pct = [0.0, 55.0]

[[timing.port]]
name       = "ring_out_*"
output_pct = [0.0, 55.0]

[[timing.port]]
name      = "ring_rst_n"
input_pct = [0.0, 50.0]

[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 65.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 25.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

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

[[allow]]
what   = "unread_input"
names  = ["desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the descriptor's pipe field has already chosen the partition at the top"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request", "u_reg_bridge.ack"]
reason = "register bridge handshake: req into the core domain and ack back into the ring domain, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.request_write", "u_reg_bridge.request_addr", "u_reg_bridge.request_wdata", "u_reg_bridge.response_rdata"]
reason = "request fields are held in ring registers while req is high and read data in a core register while ack is high, and each side loads them only after its synchronised req or ack"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree and at each chain end"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
