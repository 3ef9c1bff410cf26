# ----------------------------------------------------------------------------
# mvcc_slice.toml  Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------

include = "signoff/mvcc_slice.limits.toml"
design = "designs/mvcc_slice.json"

[vars]
slice = "build/mvcc_slice"

[files]
synth = "$slice/synth.v"
def = "$slice/final.def"
gds = "$slice/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/mvcc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvcc_slice.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# A top register beside the slice launches every input and captures every
# output (Design specification, section 11.3)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The top's table memories, which the top-level bench around the slice holds
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and the four chains are stitched after global placement"
