# ============================================================================
# oht_slice.toml  Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/oht_slice.limits.toml"
design  = "designs/oht_slice.json"

[files]
synth = "build/oht_slice/synth/oht_slice.v"
odb   = "build/oht_slice/final/oht_slice.odb"
gds   = "build/oht_slice/final/oht_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oht_slice.sdc", "constraints/oht_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oht_slice.sdc", "constraints/oht_slice_scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/oht_slice.sdc", "constraints/oht_slice_scan.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the slice, derived from the top's floorplan
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["fab_tvalid", "fab_tdata*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.6]

[[timing.port]]
name       = ["bi_tvalid", "bi_tdata*"]
modes      = ["func", "mbist"]
output_ns  = [0.0, 0.55]

# The top's register file delivers these up to 668 ps after the slice's
# mean clock arrival at SS
[[timing.port]]
name      = ["cfg_we", "cfg_addr*", "cfg_wdata*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.67]

[[timing.port]]
name       = ["*"]
modes      = ["func", "mbist"]
input_ns   = [0.0, 0.5]
output_ns  = [0.0, 0.5]

[[timing.port]]
name        = ["*"]
modes       = ["shift"]
input_pct   = [0.0, 50.0]
output_pct  = [0.0, 50.0]

[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

# The top's RAMs, met only in the bench that tests the slice where it stands
[[macro]]
name  = "fakeram7_2048x39"
model = ["model/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Test logic added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=full"
from_ns  = "from_ns"
to_ns    = "to_ns"
