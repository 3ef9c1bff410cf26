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
# Bench
# ============================================================================

# Power-up from a random start: every flop and memory row of the simulator
# holds noise, and each reset is held for the minimum length alone and with
# the other. The resets run follows from a random start too. The simulator's
# own plusargs pick the random start and its seed.
[[extra_bench]]
top = "mvcc_tb"
files = [
  "rtl/mvcc_sync.sv",
  "rtl/mvcc_sram_256x256.sv",
  "rtl/mvcc_hash.sv",
  "rtl/mvcc_lane_ingress.sv",
  "rtl/mvcc_req_xbar.sv",
  "rtl/mvcc_rsp_gather.sv",
  "rtl/mvcc_status_table.sv",
  "rtl/mvcc_commit_ingress.sv",
  "rtl/mvcc_axi_regs.sv",
  "rtl/mvcc_clock_reset.sv",
  "rtl/mvcc_engine.sv",
  "tb/mvcc_ref_model.sv",
  "tb/mvcc_tb.sv",
]
plusargs = [
  "+test=powerup +shape=both +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
  "+test=powerup +shape=both +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=powerup +shape=core +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=powerup +shape=core +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=powerup +shape=axi +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
  "+test=powerup +shape=axi +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
  "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+7",
]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and the four chains are stitched after global placement"
