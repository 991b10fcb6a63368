# ============================================================================
# oht_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/oht_top.limits.toml"
design  = "designs/oht_top.json"
patience = 4

[files]
synth = "build/oht_top/synth/oht_top.v"
odb   = "build/oht_top/final/oht_top.odb"
gds   = "build/oht_top/final/oht_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oht_top.sdc", "constraints/oht_top_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oht_top.sdc", "constraints/oht_top_scan.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/oht_top.sdc", "constraints/oht_top_scan.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["model/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[macro]]
name = "oht_slice"
lef  = "build/oht_slice/views/oht_slice.lef"
gds  = "build/oht_slice/final/oht_slice.gds"
lib  = { slow = "build/oht_slice/views/oht_slice_slow.lib", typical = "build/oht_slice/views/oht_slice_typical.lib", fast = "build/oht_slice/views/oht_slice_fast.lib" }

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
