# ----------------------------------------------------------------------------
# reset_x.mk  Four-state power-up reset check of the engine RTL
# ----------------------------------------------------------------------------

# make -f checks/reset_x.mk check
# make -f checks/reset_x.mk selftest
# make -f checks/reset_x.mk REVISION=final check

SEED     ?= 1
CPU_SET  ?= 0-2
REVISION ?= base

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The final drop runs from its patched tree, in a work folder of its own
ifeq ($(REVISION),final)
SOURCE := $(ROOT)/build/final
HERE   := $(ROOT)/build/own_checks_final/reset_x
else
SOURCE := $(ROOT)
HERE   := $(ROOT)/build/own_checks/reset_x
endif

# The RTL and memory models in the order of the top testbench's list, and
# the kit's clock-gate cell, read where it is installed
DESIGN_FILES = $(shell grep -E '^(rtl|tb/models)/' $(SOURCE)/tb/bench.f)
CELL_MODEL   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BAD_PATCH    = $(ROOT)/tests/cases/reset_x_credit.patch

# Power-up values of the divider's phase register: unknown, 0 and 1, one run
# each. At 0 the AXI clock makes no edge while both resets are asserted.
PHASES = x 0 1

.PHONY: check selftest
.SECONDARY:
check: $(foreach p,$(PHASES),$(HERE)/reset_x_$(p).log)
selftest: $(foreach p,$(PHASES),$(HERE)/reset_x_bad_$(p).log)

# ============================================================================
# File lists
# ============================================================================

# $(call file_list,SOURCE_ROOT,PHASE): timing checks and paths are off in the
# cell, and the phase register's start is a plusarg of the bench
define file_list
	@mkdir -p $(@D)
	{ echo "$(SIM_NETLIST_OPTIONS)"; echo "+phase=$(2)"; printf '%s\n' $(CELL_MODEL) $(addprefix $(1)/,$(DESIGN_FILES)) $(ROOT)/checks/reset_x_tb.sv; } > $@
endef

$(HERE)/reset_x_%.f: $(SOURCE)/tb/bench.f
	$(call file_list,$(SOURCE),$*)

# The damaged RTL is a patched copy, and rtl/ stays as it is
$(HERE)/bad/rtl: $(wildcard $(SOURCE)/rtl/*.sv) $(BAD_PATCH)
	rm -rf $(HERE)/bad
	mkdir -p $(HERE)/bad/tb
	cp -r $(SOURCE)/rtl $(HERE)/bad/rtl
	cp -r $(SOURCE)/tb/models $(HERE)/bad/tb/models
	patch -p1 -d $(HERE)/bad < $(BAD_PATCH)

$(HERE)/reset_x_bad_%.f: $(SOURCE)/tb/bench.f $(HERE)/bad/rtl
	$(call file_list,$(HERE)/bad,$*)

# ============================================================================
# Simulation
# ============================================================================

$(HERE)/reset_x_%.log: $(HERE)/reset_x_%.f $(ROOT)/checks/reset_x_tb.sv $(addprefix $(SOURCE)/,$(DESIGN_FILES))
	@start=$$(date +%s); \
	taskset -c $(CPU_SET) $(call simulate,$<,reset_x_tb,$(SEED),$@.run); status=$$?; \
	echo "reset_x: phase $* simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep "^reset_x:\|RESET_X" $@.run; \
	test $$status -eq 0 && grep -q "^RESET_X PASS phase $*," $@.run
	mv $@.run $@

# The damaged RTL must fail on unknown outputs, with link-up still reached
$(HERE)/reset_x_bad_%.log: $(HERE)/reset_x_bad_%.f $(ROOT)/checks/reset_x_tb.sv
	@start=$$(date +%s); \
	taskset -c $(CPU_SET) $(call simulate,$<,reset_x_tb,$(SEED),$@.run); status=$$?; \
	echo "reset_x: damaged RTL, phase $*, simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep "^reset_x:\|RESET_X" $@.run; \
	test $$status -ne 0 && grep -q "RESET_X FAIL [0-9]* unknown samples of control outputs (phase $*)" $@.run
	mv $@.run $@
	@echo "reset_x: the damaged RTL was rejected at phase $*"
