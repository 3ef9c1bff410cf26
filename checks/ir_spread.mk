# ----------------------------------------------------------------------------
# ir_spread.mk  Top drop with spread slice current, and its self-test
# ----------------------------------------------------------------------------

# make -f checks/ir_spread.mk ir-spread
# make -f checks/ir_spread.mk ir-spread-centre
# make -f checks/ir_spread.mk ir-spread-selftest

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

WORK ?= $(ROOT)/build/ir_diag
LOG  = $(WORK)/ir_spread

# ============================================================================
# Inputs
# ============================================================================

TOP_DEF    ?= $(ROOT)/build/mvcc_engine/final.def
SLICE_DEF  ?= $(ROOT)/build/mvcc_slice/final.def
SLICE_LEF  ?= $(ROOT)/build/mvcc_slice/mvcc_slice.lef
SOURCES    ?= $(ROOT)/signoff/mvcc_engine.power.toml

# Power tables and the slice's own drop come from the last whole sign-off
# run of each level
TOP_SIGNOFF   ?= $(ROOT)/build/signoff/mvcc_engine
SLICE_SIGNOFF ?= $(ROOT)/build/signoff/mvcc_slice

CELL_LEFS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(macro).lef)

# The 3% per rail of the specification (section 10, Power grid) holds the
# top and the slice together; the top's own 2.0% is read from its limits
TOTAL_LIMIT = 3.0

# numpy's own threads are held to two
RUN = OPENBLAS_NUM_THREADS=2 OMP_NUM_THREADS=2 python3 $(ROOT)/checks/ir_spread.py

ARGS = --top-def $(TOP_DEF) --slice-def $(SLICE_DEF) --slice-lef $(SLICE_LEF) \
  --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --top-power $(TOP_SIGNOFF)/power/instances.tsv \
  --slice-power $(SLICE_SIGNOFF)/power/instances.tsv \
  --top-limits $(ROOT)/signoff/mvcc_engine.limits.toml \
  --slice-limits $(ROOT)/signoff/mvcc_slice.limits.toml \
  --slice-report $(SLICE_SIGNOFF)/report.json \
  --total-limit $(TOTAL_LIMIT)

.PHONY: ir-spread ir-spread-centre ir-spread-selftest

# ============================================================================
# Checks
# ============================================================================

ir-spread:
	@mkdir -p $(WORK)
	$(RUN) $(ARGS) --sources $(SOURCES) | tee $(LOG).log

# Cross-check against sign-off's model: each slice's current hung at the
# centre of each of its M6 pin straps, in equal shares
ir-spread-centre:
	@mkdir -p $(WORK)
	$(RUN) $(ARGS) --sources $(SOURCES) --feed centre | tee $(LOG)_centre.log

# ============================================================================
# Self-test
# ============================================================================

# The bumps below 480 um are dropped, so the three lower slices are fed from
# far away: the drop must fail its limit. Sources moved off the straps, a
# cut-off DEF line and a missing file must each stop the check as an input
# error (exit 2).
ir-spread-selftest:
	@mkdir -p $(WORK)/selftest
	$(ROOT)/tests/cases/ir_spread_far_bumps.sh $(SOURCES) $(WORK)/selftest/far.toml 480
	! $(RUN) $(ARGS) --sources $(WORK)/selftest/far.toml > $(WORK)/selftest/far.log
	grep -q "CHECK drop_top/VDD FAIL" $(WORK)/selftest/far.log
	$(ROOT)/tests/cases/ir_spread_off_strap.sh $(SOURCES) $(WORK)/selftest/off_strap.toml
	$(RUN) $(ARGS) --sources $(WORK)/selftest/off_strap.toml > $(WORK)/selftest/off_strap.log; test $$? -eq 2
	grep -q "lies on no M9 wire" $(WORK)/selftest/off_strap.log
	$(ROOT)/tests/cases/ir_spread_bad_line.sh $(TOP_DEF) $(WORK)/selftest/bad_line.def
	$(RUN) $(ARGS) --sources $(SOURCES) --top-def $(WORK)/selftest/bad_line.def > $(WORK)/selftest/bad_line.log; test $$? -eq 2
	grep -q "unparsed special wiring line" $(WORK)/selftest/bad_line.log
	$(RUN) $(ARGS) --sources $(WORK)/selftest/missing.toml > $(WORK)/selftest/missing.log; test $$? -eq 2
	@rm -f $(WORK)/selftest/bad_line.def
	@echo "ir spread self-test: passed (4 bad inputs refused)"
