# ----------------------------------------------------------------------------
# assert_mutants.mk  Slice assertions caught failing on their mutants
# ----------------------------------------------------------------------------

# make -f checks/assert_mutants.mk -j 3 check

CPU_SET ?= 0-2

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
HERE      := $(ROOT)/build/own_checks/assert_mutants

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# ============================================================================
# Mutants and their runs
# ============================================================================

# Each mutant is tests/cases/assert_NAME.patch and must fail the assertion
# NAME, or the one that ASSERT_NAME gives. The base ones patch rtl/, the
# sweep ones the patched final tree.
BASE_MUTANTS  = forward_newest forward_older credit_bound credit_taken_held credit_count req_credit_pulse
FINAL_MUTANTS = sweep_floor_raise sweep_floor_read_miss sweep_floor_write limit_follows sweep_gate \
                round_flag_set round_limit first_slot_wait sweep_floor_read_miss_dr9 sweep_floor_write_dr9
MUTANTS       = $(BASE_MUTANTS) $(FINAL_MUTANTS)

# The run that reaches each mutant
RUN_forward_newest            = +test=hazard
RUN_forward_older             = +test=hazard
RUN_credit_bound              = +test=hazard
RUN_credit_taken_held         = +test=reclaim
RUN_credit_count              = +test=hazard
RUN_req_credit_pulse          = +test=hazard
RUN_sweep_floor_raise         = +test=hazard
RUN_sweep_floor_read_miss     = +test=hazard
RUN_sweep_floor_write         = +test=hazard
RUN_limit_follows             = +test=hazard
RUN_sweep_gate                = +test=resets +seed=1
RUN_round_flag_set            = +test=sweep_first_watermark
RUN_round_limit               = +test=hazard
RUN_first_slot_wait           = +test=hazard
RUN_sweep_floor_read_miss_dr9 = +test=sweep_dr9
RUN_sweep_floor_write_dr9     = +test=sweep_dr9

# Mutants of DR-9 that only the slot right after a sweep raise shows
ASSERT_sweep_floor_read_miss_dr9 = sweep_floor_read_miss
ASSERT_sweep_floor_write_dr9     = sweep_floor_write

assertion_of = $(or $(ASSERT_$(1)),$(1))

tree_of   = $(if $(filter $(1),$(BASE_MUTANTS)),base,final)
source_of = $(if $(filter base,$(1)),$(ROOT),$(ROOT)/build/final)

# ============================================================================
# Bench builds
# ============================================================================

# The bench as the top testbench's README builds it, without optimization,
# since every run is short and the build takes most of the time
CELL_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATE   = taskset -c $(CPU_SET) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
             --top-module mvcc_tb --x-initial unique --x-assign unique --build-jobs 1 \
             -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
             -Itb -f tb/bench.f $(CELL_MODEL)

# A run fails on its first failed assertion unless the error limit lets it
# go on, so that every assertion that the mutant breaks is listed
ERROR_LIMIT = +verilator+error+limit+20
PERIOD      = +period_ns=0.909

.PHONY: check
check: $(foreach m,$(MUTANTS),$(HERE)/$(m)/mutant.log $(HERE)/$(m)/reference.log)
	@for m in $(MUTANTS); do \
	  printf '%-26s %s\n' $$m "$$(grep -o 'Assertion failed in [^ ]*' $(HERE)/$$m/mutant.log | sed 's/.*\.//; s/:$$//' | sort -u | tr '\n' ' ')"; \
	done
	@echo "assert-mutants: $(words $(MUTANTS)) mutants failed on their own assertions, and the design passed the same runs"

# $(call copy_tree,SOURCE,TARGET): RTL and bench of one tree
define copy_tree
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/tb $(2)/
endef

SOURCES = $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/build/final/rtl/*.sv $(ROOT)/build/final/tb/*.sv)

$(HERE)/reference_%/tree/tb/bench.f: $(SOURCES)
	$(call copy_tree,$(call source_of,$*),$(HERE)/reference_$*/tree)

$(HERE)/reference_%/obj/mvcc_tb: $(HERE)/reference_%/tree/tb/bench.f
	cd $(HERE)/reference_$*/tree && $(VERILATE) --Mdir $(@D) -o mvcc_tb > $(HERE)/reference_$*/build.log 2>&1

# The mutant is a patched copy, and the tree it comes from stays as it is
$(HERE)/%/tree/tb/bench.f: $(ROOT)/tests/cases/assert_%.patch $(SOURCES)
	$(call copy_tree,$(call source_of,$(call tree_of,$*)),$(HERE)/$*/tree)
	patch -p1 -d $(HERE)/$*/tree --batch --forward --no-backup-if-mismatch -r - < $<

$(HERE)/%/obj/mvcc_tb: $(HERE)/%/tree/tb/bench.f
	cd $(HERE)/$*/tree && $(VERILATE) --Mdir $(@D) -o mvcc_tb > $(HERE)/$*/build.log 2>&1

# ============================================================================
# Runs
# ============================================================================

.SECONDEXPANSION:

# The mutant must fail its assertion
$(HERE)/%/mutant.log: $(HERE)/%/obj/mvcc_tb
	cd $(HERE)/$*/tree && taskset -c $(CPU_SET) $< $(RUN_$*) $(ERROR_LIMIT) $(PERIOD) > $@.run 2>&1; \
	grep -m 3 "Assertion failed" $@.run; \
	grep -q "Assertion failed in [^ ]*\.$(call assertion_of,$*):" $@.run || \
	  { echo "$*: the assertion $(call assertion_of,$*) did not fail"; exit 1; }
	mv $@.run $@

# The design must pass the same run with every assertion holding
$(HERE)/%/reference.log: $$(HERE)/reference_$$(call tree_of,$$*)/obj/mvcc_tb
	@mkdir -p $(@D)
	cd $(HERE)/reference_$(call tree_of,$*)/tree && taskset -c $(CPU_SET) $< $(RUN_$*) $(PERIOD) > $@.run 2>&1; \
	status=$$?; \
	! grep -q "Assertion failed\|BENCH FAIL" $@.run && test $$status -eq 0 && \
	  test "$$(grep -v '^- \|^\s*$$' $@.run | tail -n 1)" = "BENCH PASS" || { echo "$*: the design failed $(RUN_$*)"; exit 1; }
	mv $@.run $@
