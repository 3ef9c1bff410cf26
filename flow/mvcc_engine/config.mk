# ----------------------------------------------------------------------------
# config.mk  Layout settings of the top level by stage
# ----------------------------------------------------------------------------

ENGINE_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ENGINE_ROOT := $(abspath $(ENGINE_DIR)/../..)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = mvcc_engine
export DESIGN_NICKNAME = mvcc_engine
export PLATFORM        = asap7

# The slice's RTL is read so that its instances keep their ports, and is
# built as a black box
RTL_DIR = $(ENGINE_ROOT)/$(if $(filter final,$(REVISION)),build/final/rtl,rtl)
export VERILOG_FILES = $(RTL_DIR)/mvcc_pkg.sv \
                       $(RTL_DIR)/mvcc_sync.sv \
                       $(RTL_DIR)/mvcc_clock_gate.sv \
                       $(RTL_DIR)/mvcc_sram_256x128.sv \
                       $(RTL_DIR)/mvcc_sram_256x64.sv \
                       $(RTL_DIR)/mvcc_sram_256x256.sv \
                       $(RTL_DIR)/mvcc_slice_queue.sv \
                       $(RTL_DIR)/mvcc_slice_issue.sv \
                       $(if $(filter final,$(REVISION)),$(RTL_DIR)/mvcc_slice_sweep.sv) \
                       $(RTL_DIR)/mvcc_way_bank.sv \
                       $(RTL_DIR)/mvcc_version_select.sv \
                       $(RTL_DIR)/mvcc_slice_update.sv \
                       $(RTL_DIR)/mvcc_slice.sv \
                       $(RTL_DIR)/mvcc_hash.sv \
                       $(RTL_DIR)/mvcc_lane_ingress.sv \
                       $(RTL_DIR)/mvcc_req_xbar.sv \
                       $(RTL_DIR)/mvcc_commit_ingress.sv \
                       $(RTL_DIR)/mvcc_status_table.sv \
                       $(RTL_DIR)/mvcc_rsp_gather.sv \
                       $(RTL_DIR)/mvcc_axi_regs.sv \
                       $(RTL_DIR)/mvcc_clock_reset.sv \
                       $(RTL_DIR)/mvcc_engine.sv

SYNTH_BLACKBOXES = mvcc_slice

CONSTRAINTS = $(ENGINE_ROOT)/constraints/mvcc_engine.sdc

# ============================================================================
# Libraries, views and corners
# ============================================================================

# The first threshold gives the flops and the clock buffers
export ASAP7_USE_VT = RVT LVT

export CORNER  = WC
export CORNERS = slow fast

# Views of the hardened slice, as its own flow writes them
SLICE_VIEWS ?= $(ENGINE_ROOT)/build/$(if $(filter final,$(REVISION)),final_)mvcc_slice

MACRO_NAMES = fakeram7_256x256 mvcc_slice
MACRO_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(SLICE_VIEWS)/mvcc_slice.lef
MACRO_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/mvcc_slice_slow.lib
FAST_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/mvcc_slice_fast.lib
MACRO_LIBS_FF   = $(FAST_MACRO_LIBS)
MACRO_LIBS_TT   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(SLICE_VIEWS)/mvcc_slice_typical.lib

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the
# RTL and the scan swap. The platform sets this list after the design, so the
# flow passes it on make's command line.
CELLS_NOT_USED = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_EFFORT = medium

# ============================================================================
# Floorplan
# ============================================================================

# Outline fixed at RTL freeze (specification, section 9.3): a core of 7,482
# sites by 2,352 rows, 1.08 um inside the die
export DIE_AREA  = 0 0 406.19 637.2
export CORE_AREA = 1.08 1.08 405.108 636.12

# Slices, table macros, placement regions and the pin bands. The pins are
# placed inside their bands after the first global placement.
export IO_CONSTRAINTS = $(ENGINE_DIR)/floorplan.tcl
export PDN_TCL        = $(ENGINE_DIR)/pdn.tcl

# The final drop keeps the base's pins: its floorplan places each pin where
# the base's pin placer put it, ahead of the pin placer, which then
# finds every pin fixed
ifeq ($(REVISION),final)
export PRE_IO_PLACEMENT_TCL = $(ENGINE_ROOT)/build/mvcc_engine/orfs/results/asap7/mvcc_engine/base/3_2_place_iop.tcl
endif

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export POST_FLOORPLAN_TCL = $(ENGINE_ROOT)/flow/common/scan_swap.tcl

export IO_PLACER_H = M4
export IO_PLACER_V = M5

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Placement
# ============================================================================

# The strips hold about 6,000 um2 of cells in 80,000 um2. A higher density
# keeps each unit close to its pins and to the slice it serves.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(ENGINE_DIR)/place_repair.tcl

# The top's own chains, 16 to 19; the slices' chains pass straight through
export SCAN_ENABLE  = scan_en
export SCAN_INPUTS  = scan_in[16] scan_in[17] scan_in[18] scan_in[19]
export SCAN_OUTPUTS = scan_out[16] scan_out[17] scan_out[18] scan_out[19]
export SCAN_EXCLUDE = *u_sync*

# ============================================================================
# Clock tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, so timing
# is repaired once the tree stands and the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(ENGINE_DIR)/cts_macros.tcl
export POST_CTS_TCL           = $(ENGINE_ROOT)/flow/common/cts_repair.tcl

export CLOCK_WIRE_LAYER = M5

# Clock gates whose registers spread over more than CLOCK_GATE_SPAN um are
# copied into the regions of their registers ahead of the tree, so that the
# ungated tree carries the clock across the strips (clock_gates.tcl)
export CLOCK_GATES_TCL = $(ENGINE_DIR)/clock_gates.tcl
export CLOCK_GATE_SPAN = 50
export CLOCK_GATE_MIN  = 16

# The tree builder balances a slice's clock pin by its view's latest
# register, not by its port registers, so delays are added after the tree
# against the port registers' mean insertion inside the slice
export CTS_BALANCE_TCL     = $(ENGINE_DIR)/cts_balance.tcl
export CTS_SLICE_INSERTION = $(shell cat $(SLICE_VIEWS)/mvcc_slice_insertion.txt 2>/dev/null)

# Budget in ps for the spread of the core clock's registers, from the
# earliest to the latest (specification, section 8.1)
export CTS_BALANCE_SPREAD = 80

# Margins in ps, at both corners. At the tree stage the hold margin covers
# the placement estimate's scatter against the extracted wires (a tenth of
# the D pins 13 ps worse once routed); after routing it covers the slices'
# views against flat timing, which read hold 4 to 6 ps worse.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# After global routing only an end that misses hold is repaired, and no
# end that meets it is padded (a margin just under 0 ends the padding). The
# global route's wire estimates scatter about 13 ps either way against the
# extracted wires, so the ends that the tree stage brought to the margin
# are left to the repair after detailed routing. At 0, the top's repair
# there added 3,500 buffers to ends that already met hold.
GRT_HOLD_SLACK_MARGIN = -1

# ============================================================================
# Routing
# ============================================================================

export MIN_CLK_ROUTING_LAYER = M4

# M6 and M7 keep a smaller reserve than the layers with pins, and the
# repaired netlist is routed once more in full after global routing
export FASTROUTE_TCL         = $(ENGINE_ROOT)/flow/common/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_ROOT)/flow/common/grt_reroute.tcl

# Global routing still ends with 1 to 4 single-track overflows in front of
# table copy A's pins, each with free tracks beside it, and the detailed
# router clears them. This misses the target of no overflow; the attempts
# are in the top's route record. The route check still fails on any router
# violation.
ALLOW_OVERFLOW = 1

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

export POST_DETAIL_ROUTE_TCL = $(ENGINE_ROOT)/tools/route_repair.tcl

# Sign-off's shift mode times the AXI inputs against the core clock, which
# the flow's constraints do not, and a first sign-off of the layout missed
# hold there by 1.2 ps at FF: the eco stage repairs hold in each mode
ECO_MODES = func shift

# Those rounds repair hold alone: a shift-mode round that also repaired
# slews kept 16 buffers on nets from the final slices, which cost the final
# top's functional setup 32 ps (final-top-clock-8). The repair keeps the
# clock tree's cells in place: on final-top-clock-8 its legalization moved
# a leaf buffer of the base by a site, which the final's frozen list may
# not excuse.
ECO_MODE_HOLD_ONLY = 1
ECO_LOCK_CLOCK     = 1
export ROUTE_REPAIR_MARGINS  = $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)

# ============================================================================
# Final layout
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(ENGINE_DIR)/final_rc.tcl

# The slices' own layout is merged into the top's GDS. The table macros have
# no layout of their own, as the platform ships none.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/mvcc_slice.gds

# ============================================================================
# Final drop as an ECO
# ============================================================================

# The status register's new bit shows only at one read address, which the
# random comparison of the ECO's cones never drew, so the changed endpoints
# come from a proof of the two synthesized netlists. The final top adds no
# register, so registers pair one to one.
ECO_PROVE_CHANGES = 1

# On the placement estimate the base's nets into the slices read too slow,
# and the patch's repair buffered some 200 of the base's nets that the
# routed base meets, so it may buffer only the nets of the new cells
ECO_HOLD_BASE_NETS = 1

# The top's patch is one read multiplexer, which meets timing with room: it
# is placed for wires and routes alone and repaired once on the placement.
# The final slice's outputs come later than the base's, so the routed
# repair goes on with its rounds while a path from a slice still misses.
ECO_GLOBAL_PLACE_ARGS = -routability_driven
ECO_REPAIR_PARASITICS = placement
ECO_REPAIR_BASE       = 0

# The routed repair reads a slice output's path 16 ps better than the final
# extraction does (slack +6.3 against -9.7 ps, on a net with a slow edge),
# so the final top's routed repair aims at 40 ps of setup slack
ifeq ($(REVISION),final)
ECO_MARGINS = 40 $(HOLD_SLACK_MARGIN)
endif

# The base's routed repair aims at the specification's 25 ps of setup with
# 5 ps to spare: top-clock-7 met setup by 24.0 ps in sign-off where the
# eco stage, repairing to 0 ps, read 20.1 ps on a gather counter's path into
# a response port register
ifneq ($(REVISION),final)
ECO_MARGINS = 30 $(HOLD_SLACK_MARGIN)
endif

# The final's clock balance adds delays for the final slice's insertion and
# takes out none of the base's
ifeq ($(REVISION),final)
export CTS_BALANCE_OWN_ONLY = 1
endif
