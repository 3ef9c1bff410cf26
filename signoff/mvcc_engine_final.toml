# ----------------------------------------------------------------------------
# mvcc_engine_final.toml  Sign-off of the top with the final drop
# ----------------------------------------------------------------------------

include = ["signoff/mvcc_engine.limits.toml", "signoff/mvcc_engine.power.toml",
           "signoff/mvcc_engine_final.eco.toml"]
design = "designs/mvcc_engine_final.json"

# Views of the hardened slice, as its own flow writes them
[vars]
slice = "build/final_mvcc_slice"
top = "build/final_mvcc_engine"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# The final drop is an ECO of the base's routed database, so the base's
# outline, pins, pin order, cell places and clock tree stay. The except list
# in the included file names the cells that the ECO removed, moved or added
# on the clock tree, each group with its reason.
[frozen]
start = "build/mvcc_engine/final.def"
keep  = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/mvcc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvcc_engine.sdc"]

# ============================================================================
# Ports the specification gives no budget
# ============================================================================

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# Asynchronous, bounded by set_max_delay
[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_axi"
load_ff = 10

# Chains carry nothing in functional use
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Functional ports are held to the shift budget while the chains shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "mvcc_slice"
lef = "$slice/mvcc_slice.lef"
gds = "$slice/mvcc_slice.gds"
lib = { slow = "$slice/mvcc_slice_slow.lib", typical = "$slice/mvcc_slice_typical.lib", fast = "$slice/mvcc_slice_fast.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["build/final/tb/models/fakeram7_256x256.sv"]

# The slice's own memories, listed at both levels
[[macro]]
name = "fakeram_256x128"
model = ["build/final/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/final/tb/models/fakeram_256x64.sv"]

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
files = ["build/final/tb/mvcc_ref_model.sv", "build/final/tb/mvcc_tb.sv"]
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
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and the top's chains are stitched after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the two-stage synchronizers of the clock and reset unit"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words decoded from address bits 11:2, as the interface datasheet gives"

# ============================================================================
# Goals of the final drop
# ============================================================================

# The workload goals of the final drop (Design specification, 12.8) are
# those of the included limits: at least 1,500 operations per 1,000 cycles
# and at most 17 cycles of latency.
