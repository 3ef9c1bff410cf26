# ----------------------------------------------------------------------------
# routed_checks.mk  Timing and connection checks of the routed levels
# ----------------------------------------------------------------------------

# make -f checks/routed_checks.mk flat-timing
# make -f checks/routed_checks.mk port-clocks
# make -f checks/routed_checks.mk route-gate LEVEL=mvcc_slice BUILD_DIR=build/mvcc_slice GATE_DIR=DIR
# make -f checks/routed_checks.mk REVISION=final flat-timing

THREADS  ?= 4
REVISION ?= base

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# The timing checks read copies of the routed levels, taken when the
# levels are newer than the copies. The final drop's layouts have no
# excused misses, as every entry of the pending list names a run of the
# base.
ifeq ($(REVISION),final)
WORK    := $(ROOT)/build/own_checks2_final
LAYOUTS := $(ROOT)/build/final_
PENDING := /dev/null
else
WORK    := $(ROOT)/build/own_checks2
LAYOUTS := $(ROOT)/build/
PENDING := $(ROOT)/signoff/pending
endif
IN := $(WORK)/in

# ============================================================================
# Libraries and views
# ============================================================================

# $(call config,LEVEL,VARIABLE): a setting of the level's layout
config = $(shell sed -n 's/^\(export \)\{0,1\}$(2) *= *//p' $(ROOT)/flow/$(1)/config.mk)

# Every threshold is read, so that a cell of any flavour links. The first
# file of each family is taken, as the flow takes it.
VTS      = RVT LVT SLVT
FAMILIES = AO INVBUF OA SEQ SIMPLE
cell_libs = $(foreach vt,$(VTS),$(foreach family,$(FAMILIES),\
              $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_*.lib*))))

SLICE_MACROS = $(call config,mvcc_slice,MACRO_NAMES)
TOP_MACROS   = $(filter-out mvcc_slice,$(call config,mvcc_engine,MACRO_NAMES))
macro_libs   = $(foreach macro,$(1),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
macro_lefs   = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)

TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Each corner has its own extraction and report
spef_of    = reports/$(if $(filter FF,$(1)),final_ff.spef,final.spef)
figures_of = reports/$(if $(filter FF,$(1)),final_ff.txt,final.txt)

# The top holds four slices (specification, section 9.2)
SLICES = 4

# ============================================================================
# Copies of the routed levels
# ============================================================================

LEVEL_FILES = final.v reports/final.spef reports/final_ff.spef reports/final.txt reports/final_ff.txt
SLICE_IN = $(addprefix $(IN)/mvcc_slice/,$(LEVEL_FILES))
TOP_IN   = $(addprefix $(IN)/mvcc_engine/,$(LEVEL_FILES))

$(IN)/%: $(LAYOUTS)%
	@mkdir -p $(@D)
	cp -p $< $@

# $(call session,NAME,SCRIPT,LOG,ENVIRONMENT): one layout session with its
# CHECK lines and run time. It counts as failed where it exits with an
# error or leaves no summary line.
define session
start=$$(date +%s); \
$(4) $(call pnr_script,$(2),$(3),$(THREADS)); status=$$?; \
grep -h "^CHECK" $(3); \
grep -q "^$(1): [0-9]* failed" $(3) || { echo "$(1): no summary line in $(3)"; status=1; }; \
echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
test $$status -eq 0 || failed=$$((failed + 1));
endef

.PHONY: flat-timing flat-timing-selftest port-clocks port-clocks-selftest route-gate

# ============================================================================
# Flat timing of the top
# ============================================================================

FLAT = $(WORK)/flat_timing
FLAT_RUNS = func/SS func/FF shift/SS shift/FF

# $(call flat_environment,MODE,CORNER,SLICE_SPEF,TOP_NETLIST)
flat_environment = FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_LIBS="$(call cell_libs,$(2)) $(call macro_libs,$(TOP_MACROS) $(SLICE_MACROS))" \
  FLAT_TOP_NETLIST=$(or $(4),$(IN)/mvcc_engine/final.v) FLAT_TOP_SPEF=$(IN)/mvcc_engine/$(call spef_of,$(2)) \
  FLAT_SLICE_NETLIST=$(IN)/mvcc_slice/final.v FLAT_SLICE_SPEF=$(3) \
  FLAT_SDC=$(ROOT)/constraints/mvcc_engine.sdc FLAT_TYPICAL_ONLY="$(SLICE_MACROS)" \
  FLAT_MACROS="$(TOP_MACROS) $(SLICE_MACROS)" \
  FLAT_TOP_FIGURES=$(IN)/mvcc_engine/$(call figures_of,$(2)) \
  FLAT_SLICE_FIGURES=$(IN)/mvcc_slice/$(call figures_of,$(2)) \
  FLAT_SLICES=$(SLICES) FLAT_PATHS=$(FLAT)/$(1)_$(2).paths FLAT_PENDING=$(PENDING)

flat_run = $(call session,flat timing $(1) $(2),$(ROOT)/checks/flat_timing.tcl,$(FLAT)/$(1)_$(2).log,\
             $(call flat_environment,$(1),$(2),$(IN)/mvcc_slice/$(call spef_of,$(2))))

flat-timing: $(SLICE_IN) $(TOP_IN)
	@mkdir -p $(FLAT)
	@failed=0; \
	$(foreach run,$(FLAT_RUNS),$(call flat_run,$(patsubst %/,%,$(dir $(run))),$(notdir $(run)))) \
	echo "flat timing: $$failed of $(words $(FLAT_RUNS)) sessions failed"; \
	test $$failed -eq 0

# The slice's parasitics with every capacitance eight times as large and
# one net in a hundred left out must fail annotation, and setup at FF by far
# more than the true layout does, in a session beside one on the true
# parasitics. The same session gets the top's report without its setup
# line. A missing netlist and a cell that no library holds must fail as
# such. The list of excused misses is not read here.
FLAT_BAD = $(FLAT)/bad
flat_setup_wns = sed -n 's|^CHECK setup/func/FF [A-Z]* worst slack \(-\{0,1\}[0-9.]*\) ps between.*|\1|p' $(1)

flat-timing-selftest: $(SLICE_IN) $(TOP_IN) $(ROOT)/tests/cases/scale_spef.sh
	@mkdir -p $(FLAT_BAD)
	$(ROOT)/tests/cases/scale_spef.sh $(IN)/mvcc_slice/reports/final_ff.spef $(FLAT_BAD)/slice_ff.spef 8 "" 100
	-$(call flat_environment,func,FF,$(IN)/mvcc_slice/$(call spef_of,FF)) FLAT_PENDING=/dev/null FLAT_PATHS=$(FLAT_BAD)/true.paths \
	  $(call pnr_script,$(ROOT)/checks/flat_timing.tcl,$(FLAT_BAD)/true.log,$(THREADS))
	grep -v "^setup " $(IN)/mvcc_engine/$(call figures_of,FF) > $(FLAT_BAD)/top_ff.txt
	! $(call flat_environment,func,FF,$(FLAT_BAD)/slice_ff.spef) FLAT_PENDING=/dev/null FLAT_PATHS=$(FLAT_BAD)/scaled.paths \
	  FLAT_TOP_FIGURES=$(FLAT_BAD)/top_ff.txt $(call pnr_script,$(ROOT)/checks/flat_timing.tcl,$(FLAT_BAD)/scaled.log,$(THREADS))
	grep -h "^CHECK \(annotation\|setup\)" $(FLAT_BAD)/true.log $(FLAT_BAD)/scaled.log
	grep -q "^CHECK annotation PASS" $(FLAT_BAD)/true.log
	grep -q "^CHECK annotation FAIL" $(FLAT_BAD)/scaled.log
	grep -q "^CHECK setup/func/FF FAIL" $(FLAT_BAD)/scaled.log
	grep -q "^CHECK figures/top FAIL" $(FLAT_BAD)/scaled.log
	true_wns=$$($(call flat_setup_wns,$(FLAT_BAD)/true.log)); scaled_wns=$$($(call flat_setup_wns,$(FLAT_BAD)/scaled.log)); \
	echo "setup wns at FF: $$true_wns ps true, $$scaled_wns ps scaled"; \
	awk -v t="$$true_wns" -v s="$$scaled_wns" 'BEGIN {exit !(t != "" && s != "" && s < 0 && s < t - 100)}'
	! $(call flat_environment,func,FF,$(IN)/mvcc_slice/$(call spef_of,FF),$(FLAT_BAD)/missing.v) FLAT_PENDING=/dev/null FLAT_PATHS=$(FLAT_BAD)/missing.paths \
	  $(call pnr_script,$(ROOT)/checks/flat_timing.tcl,$(FLAT_BAD)/missing.log,$(THREADS))
	grep -q "^CHECK inputs FAIL" $(FLAT_BAD)/missing.log
	sed '0,/ BUFx2_ASAP7_75t_R / s// BUFx2_ASAP7_75t_Q /' $(IN)/mvcc_engine/final.v > $(FLAT_BAD)/unknown_cell.v
	! $(call flat_environment,func,FF,$(IN)/mvcc_slice/$(call spef_of,FF),$(FLAT_BAD)/unknown_cell.v) FLAT_PENDING=/dev/null \
	  FLAT_PATHS=$(FLAT_BAD)/unknown_cell.paths $(call pnr_script,$(ROOT)/checks/flat_timing.tcl,$(FLAT_BAD)/unknown_cell.log,$(THREADS))
	grep -q "^CHECK link FAIL" $(FLAT_BAD)/unknown_cell.log
	@echo "flat-timing-selftest: the scaled parasitics, the cut report, the missing netlist and the unknown cell were rejected"

# ============================================================================
# Clock arrival at the port registers
# ============================================================================

PORT = $(WORK)/port_clocks
PORT_CORNERS = SS FF

# The chains carry nothing in functional use, so the scan ports are not
# traced. The skew between the levels is the top tree's share of the slice
# budgets (specification, section 11.3).
PORT_UNTRACED = scan_*
PORT_SKEW_LIMIT = 50

# $(call port_environment,LEVEL,CORNER,TOP_SPEF)
port_environment = PORT_LEVEL=$(1) PORT_MODE=func PORT_CORNER=$(2) \
  PORT_LIBS="$(call cell_libs,$(2)) $(call macro_libs,$(SLICE_MACROS) $(TOP_MACROS))" \
  PORT_NETLIST=$(IN)/$(1)/final.v PORT_SPEF=$(or $(3),$(IN)/$(1)/$(call spef_of,$(2))) \
  PORT_SDC=$(ROOT)/constraints/$(1).sdc PORT_UNTRACED="$(PORT_UNTRACED)" \
  PORT_REGISTERS=$(PORT)/mvcc_slice_$(2).registers \
  PORT_SLICE_NETLIST=$(IN)/mvcc_slice/final.v PORT_SLICE_SPEF=$(IN)/mvcc_slice/$(call spef_of,$(2)) \
  PORT_TYPICAL_ONLY="$(SLICE_MACROS)" PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) PORT_PENDING=$(PENDING)

port_run = $(call session,port clocks $(1) $(2),$(ROOT)/checks/port_clocks.tcl,$(PORT)/$(1)_$(2).log,\
             $(call port_environment,$(1),$(2)))

# The slice goes first, since the top reads its list of port registers
port-clocks: $(SLICE_IN) $(TOP_IN)
	@mkdir -p $(PORT)
	@failed=0; \
	$(foreach corner,$(PORT_CORNERS),$(call port_run,mvcc_slice,$(corner))) \
	$(foreach corner,$(PORT_CORNERS),$(call port_run,mvcc_engine,$(corner))) \
	echo "port clocks: $$failed of $(words $(PORT_CORNERS) $(PORT_CORNERS)) sessions failed"; \
	test $$failed -eq 0

# The top's parasitics with the wire to slice 0's clock pin made 40 times
# as heavy must fail the skew between the levels at that slice, and move it
# by more than the limit against a session on the true parasitics. A slice
# session that traces no port must fail for want of port registers.
PORT_BAD = $(PORT)/bad
SLICE0_CLOCK_NET = $(shell sed -n 's/^ *mvcc_slice *\\g_slice\[0\]\.u_slice *(\.clk(\([^)]*\)),*$$/\1/p' $(IN)/mvcc_engine/final.v)
slice0_worst = sed -n 's|^CHECK level_skew/SS/g_slice\[0\]\.u_slice .* worst \([-+][0-9.]*\) ps.*|\1|p' $(1)

port-clocks-selftest: $(SLICE_IN) $(TOP_IN) $(ROOT)/tests/cases/scale_spef.sh
	@mkdir -p $(PORT_BAD)
	test -n "$(SLICE0_CLOCK_NET)"
	$(ROOT)/tests/cases/scale_spef.sh $(IN)/mvcc_engine/reports/final.spef $(PORT_BAD)/top.spef 40 $(SLICE0_CLOCK_NET)
	$(call port_environment,mvcc_slice,SS) PORT_REGISTERS=$(PORT_BAD)/mvcc_slice_SS.registers \
	  $(call pnr_script,$(ROOT)/checks/port_clocks.tcl,$(PORT_BAD)/slice_SS.log,$(THREADS))
	-$(call port_environment,mvcc_engine,SS) PORT_REGISTERS=$(PORT_BAD)/mvcc_slice_SS.registers \
	  PORT_PENDING=/dev/null $(call pnr_script,$(ROOT)/checks/port_clocks.tcl,$(PORT_BAD)/true.log,$(THREADS))
	! $(call port_environment,mvcc_engine,SS,$(PORT_BAD)/top.spef) PORT_REGISTERS=$(PORT_BAD)/mvcc_slice_SS.registers \
	  PORT_PENDING=/dev/null $(call pnr_script,$(ROOT)/checks/port_clocks.tcl,$(PORT_BAD)/slow_clock.log,$(THREADS))
	grep -h "^CHECK level_skew/SS/g_slice\[0\]" $(PORT_BAD)/true.log $(PORT_BAD)/slow_clock.log
	grep -q "^CHECK level_skew/SS/g_slice\[0\].u_slice FAIL" $(PORT_BAD)/slow_clock.log
	true_worst=$$($(call slice0_worst,$(PORT_BAD)/true.log)); bad_worst=$$($(call slice0_worst,$(PORT_BAD)/slow_clock.log)); \
	echo "slice 0 worst offset: $$true_worst ps true, $$bad_worst ps with the heavy clock wire"; \
	awk -v t="$$true_worst" -v b="$$bad_worst" -v l=$(PORT_SKEW_LIMIT) \
	  'BEGIN {d = b - t; exit !(t != "" && b != "" && (b > l || b < -l) && (d > l || d < -l))}'
	! $(call port_environment,mvcc_slice,SS) PORT_REGISTERS=$(PORT_BAD)/untraced.registers PORT_UNTRACED="*" \
	  PORT_PENDING=/dev/null $(call pnr_script,$(ROOT)/checks/port_clocks.tcl,$(PORT_BAD)/untraced.log,$(THREADS))
	grep -q "^CHECK port_registers/SS FAIL" $(PORT_BAD)/untraced.log
	@echo "port-clocks-selftest: the late clock at slice 0 and the slice without traced ports were rejected"

# ============================================================================
# The top's registers by timing role
# ============================================================================

# A report, not a check: clock arrival by role at each corner, and the
# worst paths between the roles (runs/clock_trees.rst)
ROLES = $(WORK)/clock_roles
ROLES_IN = $(IN)/mvcc_engine/final.odb $(IN)/mvcc_engine/reports/final.spef $(IN)/mvcc_engine/reports/final_ff.spef \
           $(IN)/mvcc_slice/mvcc_slice_slow.lib $(IN)/mvcc_slice/mvcc_slice_fast.lib
slice_view_of = $(if $(filter FF,$(1)),mvcc_slice_fast.lib,mvcc_slice_slow.lib)

roles_environment = ROLES_CORNER=$(1) ROLES_MODE=func \
  ROLES_LIBS="$(call cell_libs,$(1)) $(call macro_libs,$(TOP_MACROS)) $(IN)/mvcc_slice/$(call slice_view_of,$(1))" \
  ROLES_ODB=$(or $(2),$(IN)/mvcc_engine/final.odb) ROLES_SPEF=$(IN)/mvcc_engine/$(call spef_of,$(1)) \
  ROLES_SDC=$(ROOT)/constraints/mvcc_engine.sdc ROLES_REPORT=$(ROLES)/$(1).txt ROLES_NETS=$(ROLES)/$(1).nets

.PHONY: clock-roles clock-roles-selftest
clock-roles: $(ROLES_IN)
	@mkdir -p $(ROLES)
	$(foreach corner,SS FF,$(call roles_environment,$(corner)) \
	  $(call pnr_script,$(ROOT)/checks/clock_roles.tcl,$(ROLES)/$(corner).log,$(THREADS)) || exit 1;)
	@grep -h "^clock roles" $(ROLES)/SS.log $(ROLES)/FF.log

# A missing input stops the report
clock-roles-selftest: $(ROLES_IN)
	@mkdir -p $(ROLES)/bad
	! $(call roles_environment,SS,$(ROLES)/bad/missing.odb) \
	  $(call pnr_script,$(ROOT)/checks/clock_roles.tcl,$(ROLES)/bad/missing.log,$(THREADS))
	grep -q "^clock roles: FAIL missing or empty input" $(ROLES)/bad/missing.log
	@echo "clock-roles-selftest: a missing database stopped the report"

# ============================================================================
# Constraint and connection gate of a routed level
# ============================================================================

# The top reads the slice as its abstract and timing view
LEVEL       ?= mvcc_slice
BUILD_DIR   ?= $(LAYOUTS)$(LEVEL)
GATE_DIR    ?= $(WORK)/route_gate/$(LEVEL)
SLICE_VIEWS ?= $(LAYOUTS)mvcc_slice
GATE_SDC    ?= $(ROOT)/constraints/$(LEVEL).sdc
GATE_MODES   = func shift

ifeq ($(LEVEL),mvcc_engine)
GATE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(SLICE_VIEWS)/mvcc_slice.lef
GATE_LIBS = $(call cell_libs,SS) $(call macro_libs,$(TOP_MACROS)) $(SLICE_VIEWS)/mvcc_slice_slow.lib
else
GATE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))
GATE_LIBS = $(call cell_libs,SS) $(call macro_libs,$(SLICE_MACROS))
endif

# $(call gate_environment,MODE,LAYOUT)
gate_environment = GATE_LEVEL=$(LEVEL) GATE_MODE=$(1) GATE_LAYOUT=$(2) GATE_DEF=$(BUILD_DIR)/final.def \
  GATE_LEFS="$(GATE_LEFS)" GATE_LIBS="$(GATE_LIBS)" GATE_SDC=$(GATE_SDC)

# The layout is checked once, in the first mode. The route check reads the
# logs and fails where one is missing or incomplete.
gate_run = $(call session,route gate $(LEVEL) $(1),$(ROOT)/checks/route_gate.tcl,$(GATE_DIR)/$(1).log,\
             $(call gate_environment,$(1),$(if $(filter $(firstword $(GATE_MODES)),$(1)),1,0)))

route-gate:
	@mkdir -p $(GATE_DIR)
	@failed=0; \
	$(foreach mode,$(GATE_MODES),$(call gate_run,$(mode))) \
	echo "route gate $(LEVEL): $$failed of $(words $(GATE_MODES)) sessions failed"; \
	test $$failed -eq 0
