# ----------------------------------------------------------------------------
# flow.mk  Synthesis and layout of one level, stage by stage
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its input files or the values
# of its settings change, not their dates: each stage keeps a hash of them in
# build/DESIGN/stamps.

DESIGN    ?= mvcc_slice
export REVISION ?= base
NUM_CORES ?= 6
CPU_SET   ?=

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/$(PLATFORM)

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/equiv.mk
include $(ROOT)/flow/$(DESIGN)/config.mk

# The final drop is laid out from the patched copy of the tree into a
# folder of its own, with the base's scripts and settings
BUILD   := $(ROOT)/build/$(if $(filter final,$(REVISION)),final_)$(DESIGN)
STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# The final revision is an ECO of the base's routed database: its eco
# stage starts from the base's database patched with the changed cones, the
# base's from its own routed database. FINAL_METHOD = relayout lays the
# final drop out again from synthesis on the base's floorplan instead, as
# releases up to 1.0.1 did.
FINAL_METHOD ?= eco
ifeq ($(REVISION)-$(FINAL_METHOD),final-eco)
BASE_BUILD    := $(ROOT)/build/$(DESIGN)
ECO_START     := $(BUILD)/patched.odb
ECO_START_SDC := $(BASE_BUILD)/routed.sdc
else
ECO_START     := $(BUILD)/routed.odb
ECO_START_SDC := $(BUILD)/routed.sdc
endif

ORFS_WORK    := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base

PIN := $(if $(CPU_SET),taskset -c $(CPU_SET),)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts grt route patch eco final abstract clean FORCE
all: place

# ============================================================================
# Libraries at the slow corner
# ============================================================================

VT_TAGS      = $(patsubst %VT,%,$(ASAP7_USE_VT))
LIB_FAMILIES = AO INVBUF OA SEQ SIMPLE
SLOW_CELL_LIBS = $(foreach vt,$(VT_TAGS),$(foreach f,$(LIB_FAMILIES),\
                   $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(f)_$(vt)VT_SS_*.lib*)))
SLOW_LIBS  = $(SLOW_CELL_LIBS) $(MACRO_LIBS)

# $(call corner_libs,TAG): cell and macro Liberty of the corner SS, TT or FF,
# the first file of each family where the platform has two. A design names
# its macros' views of a corner in MACRO_LIBS_TAG, else MACRO_LIBS serve.
corner_libs = $(foreach vt,$(VT_TAGS),$(foreach f,$(LIB_FAMILIES),\
                $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(f)_$(vt)VT_$(1)_*.lib*)))) \
              $(or $(MACRO_LIBS_$(1)),$(MACRO_LIBS))
CELL_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PRIMARY_VT = $(firstword $(VT_TAGS))

# ============================================================================
# Stage inputs
# ============================================================================

# The settings of a stage are the variables that the layout flow reads in it,
# as its own table of variables gives them, and the scan settings
stage_variables = $(shell awk -v s=$(1) \
  '/^[A-Za-z_0-9]+:/ {name = substr($$0, 1, length($$0) - 1); in_stages = 0; next} \
   /^  stages:/ {in_stages = 1; next} \
   in_stages && /^    - / {sub(/^    - /, ""); if ($$0 == s || $$0 == "All stages") print name; next} \
   /^  [a-z]/ {in_stages = 0}' $(FLOW_HOME)/scripts/variables.yaml)

COMMON_VARIABLES = DESIGN_NAME PLATFORM ASAP7_USE_VT CORNER CORNERS CELLS_NOT_USED \
                   MACRO_NAMES NUM_CORES SCAN_ENABLE SCAN_INPUTS SCAN_OUTPUTS SCAN_EXCLUDE
SYNTH_VARIABLES  = $(COMMON_VARIABLES) SYNTH_EFFORT SYNTH_BLACKBOXES
FLOORPLAN_VARIABLES = $(COMMON_VARIABLES) $(call stage_variables,floorplan)
PLACE_VARIABLES     = $(COMMON_VARIABLES) $(call stage_variables,place)
CTS_VARIABLES       = $(COMMON_VARIABLES) $(call stage_variables,cts) CLOCK_WIRE_LAYER HOLD_REPAIR_OPTIONS \
                      CLOCK_GATES_TCL CLOCK_GATE_SPAN CLOCK_GATE_MIN \
                      CTS_BALANCE_TCL CTS_SLICE_INSERTION CTS_BALANCE_SPREAD
GRT_VARIABLES       = $(COMMON_VARIABLES) $(call stage_variables,grt) GRT_HOLD_SLACK_MARGIN
ROUTE_VARIABLES     = $(COMMON_VARIABLES) $(call stage_variables,route) ROUTE_REPAIR_MARGINS HOLD_REPAIR_OPTIONS
ECO_VARIABLES       = $(COMMON_VARIABLES) ECO_MARGINS ECO_MODES ECO_ROUTED_ARGS ECO_LOCK_CLOCK ECO_MODE_HOLD_ONLY HOLD_REPAIR_OPTIONS CTS_BALANCE_TCL CTS_SLICE_INSERTION CTS_BALANCE_SPREAD CTS_BALANCE_OWN_ONLY \
                      MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
FINAL_VARIABLES     = $(COMMON_VARIABLES) $(call stage_variables,final)

# Files that the settings name are hashed by content
named_files = $(sort $(wildcard $(foreach v,$(1),$($(v)))))

EXPORT_FILES = $(TOOLS_DIR)/tools.mk $(addprefix $(ROOT)/flow/common/,export_stage.tcl picture.tcl)

SYNTH_FILES = $(VERILOG_FILES) $(CONSTRAINTS) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/synth.tcl \
              $(SLOW_LIBS) $(CELL_LEFS) $(MACRO_LEFS)
FLOORPLAN_FILES = $(BUILD)/synth.v $(BUILD)/synth.sdc $(EXPORT_FILES) \
                  $(call named_files,$(FLOORPLAN_VARIABLES))
PLACE_FILES     = $(BUILD)/floorplan.odb $(EXPORT_FILES) $(ROOT)/flow/common/scan_check.tcl \
                  $(call named_files,$(PLACE_VARIABLES))
REPORT_FILES    = $(TOOLS_DIR)/tools.mk $(addprefix $(ROOT)/flow/common/,stage_timing.tcl picture.tcl)
CTS_FILES       = $(BUILD)/placed.odb $(BUILD)/synth.sdc $(REPORT_FILES) $(ROOT)/flow/common/scan_restitch.tcl \
                  $(ROOT)/flow/common/scan_check.tcl $(call named_files,$(CTS_VARIABLES))
GRT_FILES       = $(BUILD)/cts.odb $(REPORT_FILES) $(call named_files,$(GRT_VARIABLES))
ROUTE_FILES     = $(BUILD)/global.odb $(REPORT_FILES) $(call named_files,$(ROUTE_VARIABLES))
ECO_FILES       = $(ECO_START) $(BUILD)/synth.sdc $(REPORT_FILES) $(TOOLS_DIR)/eco.tcl \
                  $(call corner_libs,SS) $(call corner_libs,FF) $(call named_files,$(ECO_VARIABLES))
FINAL_FILES     = $(BUILD)/eco.odb $(REPORT_FILES) $(call named_files,$(FINAL_VARIABLES))
ABSTRACT_FILES  = $(BUILD)/final.odb $(BUILD)/synth.sdc $(TOOLS_DIR)/tools.mk $(ROOT)/flow/common/partition_view.tcl

# $(call stamp,FILES,VARIABLES): rewrites the target only when the hash moves
define stamp
	@mkdir -p $(STAMPS)
	@{ $(foreach v,$(2),printf '%s=%s\n' '$(v)' '$(strip $($(v)))';) \
	   sha256sum $(1) | sed 's| .*/| |'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# $(call timed,STAGE,COMMANDS): elapsed seconds go to reports/times.txt
define timed
	@mkdir -p $(REPORTS) $(LOGS)
	@start=$$(date +%s); \
	$(2); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/times.txt; \
	exit $$status
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_FILES),$(SYNTH_VARIABLES))

$(STAMPS)/floorplan.sha: $(BUILD)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_FILES),$(FLOORPLAN_VARIABLES))

$(STAMPS)/place.sha: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(PLACE_FILES),$(PLACE_VARIABLES))

$(STAMPS)/cts.sha: $(BUILD)/placed.odb FORCE
	$(call stamp,$(CTS_FILES),$(CTS_VARIABLES))

$(STAMPS)/grt.sha: $(BUILD)/cts.odb FORCE
	$(call stamp,$(GRT_FILES),$(GRT_VARIABLES))

$(STAMPS)/route.sha: $(BUILD)/global.odb FORCE
	$(call stamp,$(ROUTE_FILES),$(ROUTE_VARIABLES))

$(STAMPS)/eco.sha: $(ECO_START) FORCE
	$(call stamp,$(ECO_FILES),$(ECO_VARIABLES))

$(STAMPS)/final.sha: $(BUILD)/eco.odb FORCE
	$(call stamp,$(FINAL_FILES),$(FINAL_VARIABLES))

$(STAMPS)/abstract.sha: $(BUILD)/final.odb FORCE
	$(call stamp,$(ABSTRACT_FILES),VIEW_CORNERS)

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_TOP        = $(DESIGN_NAME)
export SYNTH_SOURCES    = $(VERILOG_FILES)
export SYNTH_LIBS       = $(SLOW_LIBS)
export SYNTH_LEFS       = $(CELL_LEFS) $(MACRO_LEFS)
export SYNTH_SDC        = $(CONSTRAINTS)
export SYNTH_NETLIST    = $(BUILD)/synth.v
export SYNTH_SDC_OUT    = $(BUILD)/synth.sdc
export SYNTH_REPORTS    = $(REPORTS)
export SYNTH_DONT_USE   = $(CELLS_NOT_USED)
export SYNTH_THREADS    = $(NUM_CORES)
export SYNTH_TIE_HIGH   = TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export SYNTH_TIE_LOW    = TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export SYNTH_EFFORT
export SYNTH_BLACKBOXES

synth: $(BUILD)/synth.v

$(BUILD)/synth.v $(BUILD)/synth.sdc &: $(STAMPS)/synth.sha
	$(call timed,synth,$(PIN) $(call synthesize,$(LOGS)/synth.log))
	@$(call synthesis_summary,$(LOGS)/synth.log) || true

# ============================================================================
# Layout
# ============================================================================

# The flow's stages of one call run in order, also under a parallel make
ORFS = $(PIN) $(PNR_MAKE) -j1 \
       DESIGN_CONFIG=$(ROOT)/flow/$(DESIGN)/config.mk \
       WORK_HOME=$(ORFS_WORK) \
       SYNTH_NETLIST_FILES=$(BUILD)/synth.v \
       SDC_FILE=$(BUILD)/synth.sdc \
       DONT_USE_CELLS="$(CELLS_NOT_USED)" \
       FLOW_CONSTRAINTS=$(BUILD)/synth.sdc \
       NUM_CORES=$(NUM_CORES)

# $(call export_stage,RESULT,NAME): database and DEF of a stage, and its
# timing at the slow corner
define export_stage
	cp $(ORFS_RESULTS)/$(1).odb $(BUILD)/$(2).odb
	cp $(ORFS_RESULTS)/$(1).sdc $(BUILD)/$(2).sdc
	STAGE_ODB=$(BUILD)/$(2).odb STAGE_DEF=$(BUILD)/$(2).def STAGE_SDC=$(BUILD)/$(2).sdc \
	STAGE_LIBS="$(SLOW_LIBS)" STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_REPORT=$(REPORTS)/$(2).txt \
	$(PIN) $(call pnr_script,$(ROOT)/flow/common/export_stage.tcl,$(LOGS)/$(2)_export.log,$(NUM_CORES))
	@grep -E "^(cells|area|utilization|wns|tns)" $(REPORTS)/$(2).txt || true
endef

floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call timed,floorplan,$(ORFS) do-yosys do-1_synth do-floorplan > $(LOGS)/floorplan.log 2>&1)
	$(call export_stage,2_floorplan,floorplan)

place: $(BUILD)/placed.odb

$(BUILD)/placed.odb: $(STAMPS)/place.sha
	$(call timed,place,$(ORFS) do-place > $(LOGS)/place.log 2>&1)
	$(call export_stage,3_place,placed)
	cp $(ORFS_REPORTS)/scan_chains.txt $(BUILD)/placed_chains.txt
	CHECK_ODB=$(BUILD)/placed.odb $(PIN) $(call pnr_script,$(ROOT)/flow/common/scan_check.tcl,$(LOGS)/scan_check.log,1) \
	  || { grep "scan_check" $(LOGS)/scan_check.log; exit 1; }
	@grep "scan_check" $(LOGS)/scan_check.log
	$(call picture,placed)

# $(call picture,NAME): NAME.png from NAME.def, drawn by OpenROAD
define picture
	PICTURE_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" PICTURE_DEF=$(BUILD)/$(1).def PICTURE_PNG=$(BUILD)/$(1).png \
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -exit $(ROOT)/flow/common/picture.tcl > $(LOGS)/$(1)_picture.log 2>&1
endef

# ============================================================================
# Clock tree, routing and final layout
# ============================================================================

# $(call stage_report,NAME): database and constraints of a saved stage timed
# at the slow and the fast corner, one session each, and its DEF
define stage_report
	STAGE_ODB=$(BUILD)/$(1).odb STAGE_DEF=$(BUILD)/$(1).def STAGE_CORNER=SS STAGE_LIBS="$(call corner_libs,SS)" \
	STAGE_REPORT=$(REPORTS)/$(1).txt $(STAGE_SETTINGS) \
	$(PIN) $(call pnr_script,$(ROOT)/flow/common/stage_timing.tcl,$(LOGS)/$(1)_ss.log,$(NUM_CORES))
	STAGE_ODB=$(BUILD)/$(1).odb STAGE_CORNER=FF STAGE_LIBS="$(call corner_libs,FF)" \
	STAGE_REPORT=$(REPORTS)/$(1)_ff.txt $(STAGE_SETTINGS) \
	$(PIN) $(call pnr_script,$(ROOT)/flow/common/stage_timing.tcl,$(LOGS)/$(1)_ff.log,$(NUM_CORES))
	@grep -hE "^(cells|area|utilization|corner|setup|hold|registers|port registers)" $(REPORTS)/$(1).txt $(REPORTS)/$(1)_ff.txt
endef

STAGE_SETTINGS = STAGE_RC=$(PLATFORM_DIR)/setRC.tcl STAGE_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
                 STAGE_CONSTRAINTS=$(BUILD)/synth.sdc STAGE_HELD_PORTS="$(SCAN_ENABLE)" \
                 STAGE_CLOCK_LAYER=$(CLOCK_WIRE_LAYER)

# $(call save_stage,RESULT,NAME): a copy of the flow's database and constraints
define save_stage
	cp $(ORFS_RESULTS)/$(1).odb $(BUILD)/$(2).odb
	cp $(ORFS_RESULTS)/$(1).sdc $(BUILD)/$(2).sdc
endef

cts: $(BUILD)/cts.odb

# The tree stage orders the chains again by clock leaf and writes the new
# order over the chain report, so each run of it starts from the order that
# the placement stitched
$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	cp $(BUILD)/placed_chains.txt $(ORFS_REPORTS)/scan_chains.txt
	$(call timed,cts,$(ORFS) do-cts > $(LOGS)/cts.log 2>&1)
	$(call save_stage,4_cts,cts)
	CHECK_ODB=$(BUILD)/cts.odb $(PIN) $(call pnr_script,$(ROOT)/flow/common/scan_check.tcl,$(LOGS)/scan_check_cts.log,1) \
	  || { grep "scan_check" $(LOGS)/scan_check_cts.log; exit 1; }
	@grep -h "scan_restitch\|scan_check: PASS" $(LOGS)/cts.log $(LOGS)/scan_check_cts.log
	$(call stage_report,cts)

# Global routing stops the flow where it leaves overflow, unless
# ALLOW_OVERFLOW is set
GRT_LOG = $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_1_grt.log

grt: $(BUILD)/global.odb

$(BUILD)/global.odb: $(STAMPS)/grt.sha
	$(call timed,grt,$(ORFS) HOLD_SLACK_MARGIN=$(GRT_HOLD_SLACK_MARGIN) do-5_1_grt > $(LOGS)/grt.log 2>&1)
	$(call save_stage,5_1_grt,global)
	$(call stage_report,global)
	@$(call route_summary,$(GRT_LOG)) || true
	@if $(call route_overflow,$(GRT_LOG)) && [ -z "$(ALLOW_OVERFLOW)" ]; then \
	  echo "flow.mk: global routing left overflow" >&2; exit 1; fi

route: $(BUILD)/routed.odb

$(BUILD)/routed.odb: $(STAMPS)/route.sha
	$(call timed,route,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LOGS)/route.log 2>&1)
	$(call save_stage,5_route,routed)
	$(call stage_report,routed)
	@grep -h "Total number of violations\|DRT-0199" $(LOGS)/route.log | tail -1 || true

# ============================================================================
# Final drop as an ECO of the base's routed database
# ============================================================================

# The final revision starts from the base's database after its eco stage.
# The registers, clock-gate enables, macro inputs and ports whose next-state
# function the patch changes get the new netlist's cones, new registers come
# with theirs, and the gates left dead go. Only the new cells are placed,
# new flops join the clock tree and the nearest chain, and the touched nets
# are routed again. The eco stage that follows repairs timing on the
# patched database as on the base's.
ifeq ($(REVISION)-$(FINAL_METHOD),final-eco)
# New flops are grouped by place, up to ECO_CLOCK_GROUP within
# ECO_CLOCK_RADIUS um. A group of at most ECO_LEAF_LOADS flops that near a
# leaf joins it. A larger group gets a leaf buffer of its own on a nearby
# leaf or on its parent, whichever brings it nearest the mean clock arrival
# of the base's registers, counting ECO_CLOCK_BUFFER_DELAY ps for the new
# buffer and ECO_CLOCK_PS_PER_UM for each um away. The new gates are spread
# by the global placer around the locked base, timing driven, and repaired
# on global routes, then together with the base's cells on the paths that
# still miss (ECO_REPAIR_BASE). The eco stage goes on with routed rounds
# while setup misses (ECO_ROUTED_ARGS).
ECO_CLOCK_GROUP        ?= 16
ECO_CLOCK_RADIUS       ?= 12
ECO_LEAF_LOADS         ?= 2
ECO_PARENT_STRENGTH    ?= 4
ECO_CLOCK_BUFFER_DELAY ?= 50
ECO_CLOCK_PS_PER_UM    ?= 0.5
ECO_GLOBAL_PLACE       ?= 0.55
ECO_GLOBAL_PLACE_ARGS  ?= -routability_driven -timing_driven $(PNR_ECO_PLACE_ARGS)
ECO_LAYER_ADJUSTMENT   ?= 0.10
ECO_REPAIR_BASE        ?= 1
ECO_REPAIR_PARASITICS  ?= global_routing
ECO_ROUTED_ARGS        ?= $(PNR_ECO_ROUTED_ARGS)
ECO_CLOCK_PORT         ?= clk
ECO_HOLD_BASE_NETS     ?=

# A level that sets ECO_PROVE_CHANGES takes the changed endpoints from a
# proof of the base's and the final's synthesized netlists, registers paired
# by name, rather than from the random comparison. The proof gives no answer
# where the final adds registers.
ECO_PROVE_CHANGES ?=
ECO_PROOF_SECONDS ?= 900
ECO_POINTS         = $(if $(ECO_PROVE_CHANGES),$(BUILD)/eco_points.txt)
ECO_PROOF          = $(realpath $(BUILD))/eco_proof

PATCH_LIBS  = $(call corner_libs,SS)
PATCH_FILES = $(BASE_BUILD)/eco.odb $(BASE_BUILD)/synth.v $(BUILD)/synth.v $(PATCH_LIBS) \
              $(ROOT)/flow/common/eco_cones.py $(ROOT)/flow/common/eco_apply.tcl $(TOOLS_DIR)/tools.mk \
              $(if $(ECO_PROVE_CHANGES),$(TOOLS_DIR)/equiv.mk $(TOOLS_DIR)/equiv_points.py) \
              $(call named_files,$(GRT_VARIABLES))

$(STAMPS)/patch.sha: $(BUILD)/synth.v FORCE
	$(call stamp,$(PATCH_FILES),$(GRT_VARIABLES) ECO_CLOCK_PORT ECO_CLOCK_GROUP ECO_CLOCK_RADIUS ECO_LEAF_LOADS \
	  ECO_PARENT_STRENGTH ECO_CLOCK_BUFFER_DELAY ECO_CLOCK_PS_PER_UM ECO_GLOBAL_PLACE ECO_GLOBAL_PLACE_ARGS \
	  ECO_LAYER_ADJUSTMENT ECO_HOLD_BASE_NETS ECO_PROVE_CHANGES ECO_REPAIR_BASE ECO_REPAIR_PARASITICS ECO_MARGINS)

patch: $(BUILD)/patched.odb

$(BUILD)/patched.odb: $(STAMPS)/patch.sha
	@mkdir -p $(LOGS) $(REPORTS)
	printf 'read_db %s\nwrite_verilog %s\n' $(BASE_BUILD)/eco.odb $(BUILD)/base_layout.v > $(BUILD)/base_layout.tcl
	$(PIN) $(call pnr_script,$(BUILD)/base_layout.tcl,$(LOGS)/base_layout.log,1)
ifneq ($(ECO_PROVE_CHANGES),)
	$(call equivalence_pair_job,$(ECO_PROOF).yaml,$(DESIGN_NAME),$(PATCH_LIBS),$(ECO_CLOCK_PORT),\
	  $(realpath $(BASE_BUILD)/synth.v),$(realpath $(BUILD)/synth.v),$(NUM_CORES),$(ECO_PROOF_SECONDS))
	$(call timed,points,$(PIN) $(call equivalence,$(ECO_PROOF).yaml,$(LOGS)/eco_points.log); \
	  test $$? -le $(EQUIV_UNEQUAL_EXIT))
	$(call equivalence_points,$(ECO_PROOF).json,$(ECO_POINTS))
	@echo "proof: $$(wc -l < $(ECO_POINTS)) endpoints of the final differ from the base's"
endif
	$(call timed,cones,python3 $(ROOT)/flow/common/eco_cones.py $(BASE_BUILD)/synth.v $(BUILD)/synth.v \
	  $(BUILD)/base_layout.v $(PATCH_LIBS) --edits $(BUILD)/eco_edits.tcl --report $(REPORTS)/eco_cones.txt \
	  $(if $(ECO_POINTS),--changed $(ECO_POINTS)) > $(LOGS)/eco_cones.log 2>&1)
	@head -n 5 $(REPORTS)/eco_cones.txt
	$(call timed,patch,ECO_BASE=$(BASE_BUILD)/eco.odb ECO_EDITS=$(BUILD)/eco_edits.tcl ECO_OUTPUT=$@ \
	  ECO_REPORTS=$(REPORTS) ECO_REPORT=$(REPORTS)/eco_apply.txt ECO_TOUCHED=$(REPORTS)/eco_touched.txt \
	  ECO_DEF=$(BUILD)/placed.def ECO_CLOCK_PORT=$(ECO_CLOCK_PORT) ECO_LEAF_LOADS=$(ECO_LEAF_LOADS) \
	  ECO_CLOCK_GROUP=$(ECO_CLOCK_GROUP) ECO_CLOCK_RADIUS=$(ECO_CLOCK_RADIUS) ECO_PARENT_STRENGTH=$(ECO_PARENT_STRENGTH) \
	  ECO_CLOCK_BUFFER_DELAY=$(ECO_CLOCK_BUFFER_DELAY) ECO_CLOCK_PS_PER_UM=$(ECO_CLOCK_PS_PER_UM) FILL_CELLS="$(FILLERS)" \
	  ECO_GLOBAL_PLACE=$(ECO_GLOBAL_PLACE) ECO_GLOBAL_PLACE_ARGS="$(ECO_GLOBAL_PLACE_ARGS)" \
	  ECO_LAYER_ADJUSTMENT=$(ECO_LAYER_ADJUSTMENT) ECO_HOLD_BASE_NETS=$(ECO_HOLD_BASE_NETS) \
	  ECO_REPAIR_BASE=$(ECO_REPAIR_BASE) ECO_REPAIR_PARASITICS=$(ECO_REPAIR_PARASITICS) \
	  ECO_SLOW_LIBS="$(call corner_libs,SS)" ECO_FAST_LIBS="$(call corner_libs,FF)" ECO_RC=$(PLATFORM_DIR)/setRC.tcl \
	  ECO_CONSTRAINTS=$(BUILD)/synth.sdc ECO_MARGINS="$(ECO_MARGINS)" ECO_DONT_USE="$(CELLS_NOT_USED)" \
	  $(PIN) $(call pnr_script,$(ROOT)/flow/common/eco_apply.tcl,$(LOGS)/patch.log,$(NUM_CORES)))
	@grep -h "^eco_apply:" $(LOGS)/patch.log
endif

# ECO on the routed database: the level's clock balance again on the
# extracted wires, then repair rounds that route what they touch. The
# result takes the routed database's place for the final stage.
ECO_MARGINS     ?= $(ROUTE_REPAIR_MARGINS)
ECO_MODES       ?=
ECO_ROUTED_ARGS ?=
# ECO_LOCK_CLOCK = 1 keeps the clock tree's cells in place during the
# repair; ECO_MODE_HOLD_ONLY = 1 keeps the rounds of each named mode to hold
ECO_LOCK_CLOCK     ?= 0
ECO_MODE_HOLD_ONLY ?= 0
FILLERS = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
            $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

eco: $(BUILD)/eco.odb

$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	@mkdir -p $(ORFS_RESULTS)
	cp $(ECO_START) $(ORFS_RESULTS)/5_route.odb
	$(call timed,eco,ECO_INPUT=$(ECO_START) ECO_OUTPUT=$(BUILD)/eco.odb \
	  ECO_SLOW_LIBS="$(call corner_libs,SS)" ECO_FAST_LIBS="$(call corner_libs,FF)" \
	  ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
	  ECO_CONSTRAINTS=$(BUILD)/synth.sdc ECO_MARGINS="$(ECO_MARGINS)" ECO_MODES="$(ECO_MODES)" ECO_REPORTS=$(REPORTS) \
	  ECO_ROUTED_ARGS="$(ECO_ROUTED_ARGS)" ECO_LOCK_CLOCK=$(ECO_LOCK_CLOCK) ECO_MODE_HOLD_ONLY=$(ECO_MODE_HOLD_ONLY) \
	  FILL_CELLS="$(FILLERS)" \
	  $(PIN) $(call pnr_script,$(TOOLS_DIR)/eco.tcl,$(LOGS)/eco.log,$(NUM_CORES)))
	@grep -h "^eco:\|cts_balance: after\|cts_balance: before" $(LOGS)/eco.log
	cp $(BUILD)/eco.odb $(ORFS_RESULTS)/5_route.odb
	cp $(ECO_START_SDC) $(ORFS_RESULTS)/5_route.sdc
	$(call stage_report,eco)

final: $(BUILD)/final.odb

$(BUILD)/final.odb: $(STAMPS)/final.sha
	$(call timed,final,$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(LOGS)/final.log 2>&1)
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
	$(call save_stage,6_final,final)
	$(call stage_report,final)
	cp $(ORFS_RESULTS)/6_final.def $(BUILD)/final.def
	$(call picture,final)

# ============================================================================
# Abstract of a partition
# ============================================================================

# Abstract LEF and one Liberty view a corner from the final layout, each
# corner in a session of its own, from constraints without driving cells
VIEW_CORNERS ?= ss tt ff
ABSTRACT := $(BUILD)/abstract

abstract: $(ABSTRACT)/$(DESIGN_NAME).lef

$(ABSTRACT)/$(DESIGN_NAME).lef: $(STAMPS)/abstract.sha
	@mkdir -p $(ABSTRACT)
	rm -f $(ABSTRACT)/*.spef
	grep -v "set_driving_cell" $(BUILD)/synth.sdc > $(ABSTRACT)/$(DESIGN_NAME)_views.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	  PARTITION_ODB=$(BUILD)/final.odb PARTITION_SDC=$(ABSTRACT)/$(DESIGN_NAME)_views.sdc \
	  PARTITION_SPEF=$(ABSTRACT)/$(DESIGN_NAME).spef \
	  PARTITION_CORNER=$(corner) PARTITION_LIBS="$(call corner_libs,$(call corner_tag,$(corner)))" \
	  PARTITION_DIR=$(ABSTRACT) PARTITION_LEF=$(if $(filter $(firstword $(VIEW_CORNERS)),$(corner)),1,0) \
	  $(STAGE_SETTINGS) \
	  $(PIN) $(call pnr_script,$(ROOT)/flow/common/partition_view.tcl,$(LOGS)/abstract_$(corner).log,$(NUM_CORES)) &&) true
	@ls -l $(ABSTRACT)

corner_tag = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

.PHONY: print-slow-libs
print-slow-libs:
	@echo $(call corner_libs,SS)

clean:
	rm -rf $(BUILD)
