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
def   = "$flow/final.def"
gds   = "$flow/final.gds"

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
input_pct = [0.0, 55.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]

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

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
