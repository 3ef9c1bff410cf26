# ----------------------------------------------------------------------------
# config.mk  Layout settings of the slice partition by stage
# ----------------------------------------------------------------------------

CONFIG_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CONFIG_DIR)/../..)

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = mvcc_slice
export DESIGN_NICKNAME = mvcc_slice
export PLATFORM        = asap7

RTL_DIR = $(PROJECT_ROOT)/$(if $(filter final,$(REVISION)),build/final/rtl,rtl)
export VERILOG_FILES = $(RTL_DIR)/mvcc_pkg.sv \
                       $(RTL_DIR)/mvcc_clock_gate.sv \
                       $(RTL_DIR)/mvcc_sram_256x128.sv \
                       $(RTL_DIR)/mvcc_sram_256x64.sv \
                       $(RTL_DIR)/mvcc_slice_queue.sv \
                       $(RTL_DIR)/mvcc_slice_issue.sv \
                       $(if $(filter final,$(REVISION)),$(RTL_DIR)/mvcc_slice_sweep.sv) \
                       $(RTL_DIR)/mvcc_way_bank.sv \
                       $(RTL_DIR)/mvcc_version_select.sv \
                       $(RTL_DIR)/mvcc_slice_update.sv \
                       $(RTL_DIR)/mvcc_slice.sv

CONSTRAINTS = $(PROJECT_ROOT)/constraints/mvcc_slice.sdc

# ============================================================================
# Libraries and corners
# ============================================================================

# The first threshold gives the flops and the clock buffers
export ASAP7_USE_VT = RVT LVT

export CORNER  = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram_256x128 fakeram_256x64
MACRO_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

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

# Outline fixed at RTL freeze (specification, section 9.3): a core of 5,385
# sites by 538 rows, 1.08 um inside the die
export DIE_AREA  = 0 0 292.95 147.42
export CORE_AREA = 1.08 1.08 291.87 146.34

export MACRO_PLACEMENT_TCL = $(CONFIG_DIR)/floorplan.tcl
export PDN_TCL             = $(CONFIG_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/scan_swap.tcl

export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export IO_PLACER_H = M4
export IO_PLACER_V = M5

# The final drop keeps the base's pins: its floorplan places each pin where
# the base's pin placer put it, ahead of the pin placer, which then
# finds every pin fixed
ifeq ($(REVISION),final)
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/build/mvcc_slice/orfs/results/asap7/mvcc_slice/base/3_2_place_iop.tcl
endif

# ============================================================================
# Placement
# ============================================================================

# Low enough that each channel's logic spreads over the channel's height,
# and the wires between channels over the columns' height
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL               = $(PROJECT_ROOT)/flow/common/place_repair.tcl

# Scan ports and chains of the partition
export SCAN_ENABLE  = scan_en
export SCAN_INPUTS  = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUTPUTS = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
export SCAN_EXCLUDE = *u_sync*

# ============================================================================
# Clock tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree stands, and timing is repaired
# there rather than in the stage itself
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/common/cts_macros.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/cts_repair.tcl

# The platform estimates clock wires at 51 ohm/um, M5 has 19
export CLOCK_WIRE_LAYER = M5

# Margins in ps, at both corners. At the tree stage the hold margin covers
# the placement estimate's scatter against the extracted wires (a tenth of
# the D pins 13 ps worse once routed). After routing it keeps room for the
# top, which times the slice through its views, and for flat timing, which
# read hold inside a block 4 to 6 ps worse than the block alone.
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

# M6 keeps a smaller reserve than the layers with pins, and the repaired
# netlist is routed once more in full after global routing
export FASTROUTE_TCL         = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/grt_reroute.tcl

# Global routing still ends with 0 to 5 single-track overflows (1 in most
# runs) at a column's pin edge, in the gap between a column's macros or in
# channel 3, each with free tracks beside it, and the detailed router clears
# them. This misses the target of no overflow; the attempts are in the
# slice's route record. The route check still fails on any router violation.
ALLOW_OVERFLOW = 1

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# On the extracted wires hold fell short of its margin again (11 ends, the
# worst at 3.1 ps), so timing is repaired once more on the routed layout,
# with the same margins
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
export ROUTE_REPAIR_MARGINS  = $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)

