# ----------------------------------------------------------------------------
# mvcc_slice_final.toml  Sign-off of the slice with the final drop
# ----------------------------------------------------------------------------

include = ["signoff/mvcc_slice.limits.toml", "signoff/mvcc_slice_final.eco.toml"]
design = "designs/mvcc_slice_final.json"

[vars]
slice = "build/final_mvcc_slice"

[files]
synth = "$slice/synth.v"
def = "$slice/final.def"
gds = "$slice/final.gds"

# The final drop is an ECO of the base's routed database, so the base's
# outline, pins, pin order, cell places and clock tree stay. The except list
# in the included file names the cells that the ECO removed, moved or added
# on the clock tree, each group with its reason.
[frozen]
start = "build/mvcc_slice/final.def"
keep  = ["pins", "pin_order", "outline", "placement", "clock_tree"]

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
model = ["build/final/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/final/tb/models/fakeram_256x64.sv"]

# The top's table memories, which the top-level bench around the slice holds
[[macro]]
name = "fakeram7_256x256"
model = ["build/final/tb/models/fakeram7_256x256.sv"]

# ============================================================================
# Bench of the final drop
# ============================================================================

# The design's own list holds ten base runs and the sweep's directed runs
# (Design specification, section 12.8), four to a run, at the limit of
# twelve. The base's other two random runs stand here, with the power-up
# runs from a random start: every flop and memory row of the simulator
# holds noise, and each reset is held for the minimum length alone and with
# the other. The resets run follows from a random start too. The
# simulator's own plusargs pick the random start and its seed. The workload
# runs again with the two bench seeds that once ended its isolated step in a
# full bucket.
[[extra_bench]]
top = "mvcc_tb"
files = [
  "build/final/rtl/mvcc_sync.sv",
  "build/final/rtl/mvcc_sram_256x256.sv",
  "build/final/rtl/mvcc_hash.sv",
  "build/final/rtl/mvcc_lane_ingress.sv",
  "build/final/rtl/mvcc_req_xbar.sv",
  "build/final/rtl/mvcc_rsp_gather.sv",
  "build/final/rtl/mvcc_status_table.sv",
  "build/final/rtl/mvcc_commit_ingress.sv",
  "build/final/rtl/mvcc_axi_regs.sv",
  "build/final/rtl/mvcc_clock_reset.sv",
  "build/final/rtl/mvcc_engine.sv",
  "build/final/tb/mvcc_ref_model.sv",
  "build/final/tb/mvcc_tb.sv",
]
inc = ["build/final/tb"]
plusargs = [
  "+test=random +seed=2",
  "+test=random +seed=3",
  "+test=powerup +shape=both +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
  "+test=powerup +shape=both +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=powerup +shape=core +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=powerup +shape=core +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=powerup +shape=axi +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
  "+test=powerup +shape=axi +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
  "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+7",
  "+test=workload +seed=4",
  "+test=workload +seed=7",
]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and the four chains are stitched after global placement"

# ============================================================================
# Goals of the final drop
# ============================================================================

# Sustained workload with the sweep running (Design specification, 12.8)
[[goal]]
figure = "bench_ops_per_kcycle"
min = 1500

[[goal]]
figure = "bench_latency_max_cycles"
max = 17
