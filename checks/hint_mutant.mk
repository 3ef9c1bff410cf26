# ----------------------------------------------------------------------------
# hint_mutant.mk  Equivalence proof of the sweep's hint-load survivor
# ----------------------------------------------------------------------------

# make -f checks/hint_mutant.mk check
# make -f checks/hint_mutant.mk selftest

CPU_SET ?= 8-9
THREADS ?= 2
BUDGET  ?= 600

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/equiv.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# The patched RTL of the final drop (make final-tree). The checker refuses a
# path through a symbolic link, so the work folder is named by its real path.
SOURCE := $(ROOT)/build/final/rtl
WORK   := $(shell readlink -f $(ROOT)/build)/own_checks_final/hint_mutant
IN     := $(WORK)/in
UNIT   := $(SOURCE)/mvcc_slice_sweep.sv

# Slow-corner libraries of the flops' threshold
CELL_FAMILIES = AO INVBUF OA SEQ SIMPLE
CELL_LIBS = $(foreach family,$(CELL_FAMILIES),\
              $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_RVT_SS_*.lib*))

# The survivor of the sign-off's mutant check (mutant 30 of the final top, in
# slice 1), and a mutant that loads the bucket and tag while a hint is pending
SURVIVOR_CHANGE = --replace 'hint_load && !hint_valid' "1'b1 && !hint_valid"
BAD_CHANGE      = --replace 'hint_load && !hint_valid' 'hint_load'

# Every assertion of the miter must reach the model
MITER_ASSERTS = $(shell grep -cE '^ *[a-z_]+: +assert' $(ROOT)/checks/hint_mutant_miter.sv)

.PHONY: check selftest
check: $(WORK)/check.pass
selftest: $(WORK)/selftest.pass

# ============================================================================
# Inputs
# ============================================================================

$(IN)/mvcc_pkg.sv $(IN)/mvcc_slice_sweep.sv: $(IN)/%: $(SOURCE)/%
	@mkdir -p $(@D)
	cp $< $@

$(IN)/hint_mutant_miter.sv $(IN)/hint_mutant_view.sv: $(IN)/%: $(ROOT)/checks/%
	@mkdir -p $(@D)
	cp $< $@

$(WORK)/hint_mutant.sby: $(ROOT)/checks/hint_mutant.sby
	@mkdir -p $(@D)
	cp $< $@

# Each mutant is one exact change of the patched unit, and a copy under
# another module name sits beside the design in the miter
$(IN)/survivor/mvcc_slice_sweep.sv: $(UNIT) $(ROOT)/checks/text_mutant.py $(ROOT)/checks/hint_mutant.mk
	@mkdir -p $(@D)
	$(ROOT)/checks/text_mutant.py $< $@ $(SURVIVOR_CHANGE)

$(IN)/bad/mvcc_slice_sweep.sv: $(UNIT) $(ROOT)/checks/text_mutant.py $(ROOT)/checks/hint_mutant.mk
	@mkdir -p $(@D)
	$(ROOT)/checks/text_mutant.py $< $@ $(BAD_CHANGE)

$(IN)/%/mvcc_slice_sweep_mutant.sv: $(IN)/%/mvcc_slice_sweep.sv
	$(ROOT)/checks/text_mutant.py $< $@ --replace 'module mvcc_slice_sweep' 'module mvcc_slice_sweep_mutant'

# ============================================================================
# Model check of the miter
# ============================================================================

MODEL_INPUTS = $(WORK)/hint_mutant.sby $(IN)/mvcc_pkg.sv $(IN)/mvcc_slice_sweep.sv $(IN)/hint_mutant_miter.sv

# $(call model_check,TASK): runs one task of the job and writes its exit code
# and time to model_TASK.status whatever the verdict
define model_check
	@cd $(WORK) && start=$$(date +%s); \
	taskset -c $(CPU_SET) sby -f hint_mutant.sby $(1) > model_$(1).log 2>&1; status=$$?; \
	echo "model $(1) exit $$status in $$(( $$(date +%s) - start )) s" > model_$(1).status.new; \
	cat model_$(1).status.new; \
	grep -E "summary: (successful|counterexample|  failed)|DONE" model_$(1).log | sed 's/^SBY [0-9:]* //' | cut -c1-200; \
	mv model_$(1).status.new model_$(1).status
endef

$(WORK)/model_survivor.status $(WORK)/model_raw.status: $(WORK)/model_%.status: $(MODEL_INPUTS) $(IN)/survivor/mvcc_slice_sweep_mutant.sv
	$(call model_check,$*)

$(WORK)/model_bad.status: $(MODEL_INPUTS) $(IN)/bad/mvcc_slice_sweep_mutant.sv
	$(call model_check,bad)

# ============================================================================
# Equivalence of the mutant's netlist with the unit's RTL
# ============================================================================

VIEW = hint_mutant_view

$(IN)/ref.v: $(IN)/mvcc_pkg.sv $(IN)/mvcc_slice_sweep.sv $(IN)/hint_mutant_view.sv $(TOOLS_DIR)/equiv.mk
	taskset -c $(CPU_SET) $(call equivalence_reference,$(VIEW),$(CELL_LIBS),,$(filter %.sv,$^),$@,$(WORK)/ref.log)

$(IN)/%/net.v: $(IN)/%/mvcc_slice_sweep.sv $(IN)/mvcc_pkg.sv $(IN)/hint_mutant_view.sv $(TOOLS_DIR)/equiv.mk
	taskset -c $(CPU_SET) $(call equivalence_candidate,$(VIEW),$(CELL_LIBS),$(THREADS),$(IN)/mvcc_pkg.sv $< $(IN)/hint_mutant_view.sv,$@,$(@D)/net.log)

$(WORK)/equiv_%.yaml: $(IN)/ref.v $(TOOLS_DIR)/equiv.mk
	$(call equivalence_job,$@,$(VIEW),$(CELL_LIBS),clk,,in/$*/net.v,$(THREADS),$(BUDGET))

# $(call equivalence_check,CASE): as model_check, for the equivalence job
define equivalence_check
	@cd $(WORK) && start=$$(date +%s); \
	taskset -c $(CPU_SET) $(call equivalence,equiv_$(1).yaml,equiv_$(1).run); status=$$?; \
	echo "equivalence $(1) exit $$status in $$(( $$(date +%s) - start )) s" > equiv_$(1).status.new; \
	cat equiv_$(1).status.new; { $(call equivalence_verdict,equiv_$(1).run) || echo "equivalence: no verdict"; } | cut -c1-200; \
	mv equiv_$(1).status.new equiv_$(1).status
endef

$(WORK)/equiv_%.status: $(WORK)/equiv_%.yaml $(IN)/ref.v $(IN)/%/net.v
	$(call equivalence_check,$*)

# ============================================================================
# Verdicts
# ============================================================================

# The survivor passes on a proof by induction with every assertion in the
# model, and on the equivalence of its netlist
$(WORK)/check.pass: $(WORK)/model_survivor.status $(WORK)/equiv_survivor.status
	grep -q " exit 0 " $(WORK)/model_survivor.status
	grep -q "^PASS " $(WORK)/hint_mutant_survivor/status
	grep -q "summary: successful proof by k-induction" $(WORK)/model_survivor.log
	grep -q 'tests="$(MITER_ASSERTS)" errors="0" failures="0"' $(WORK)/hint_mutant_survivor/hint_mutant_survivor.xml
	grep -q " exit 0 " $(WORK)/equiv_survivor.status
	cat $^ > $@
	@echo "hint_mutant: the survivor is proved equivalent ($(MITER_ASSERTS) assertions by k-induction, netlist against RTL)"

# The bad mutant must fail both proofs, the model check with a counterexample
# from the start state. The survivor must fail in the same way where the
# word's bucket and tag are compared in every cycle. Both mean something only
# where the survivor passes.
# $(call counterexample,TASK,ASSERTIONS)
counterexample = grep -q " exit 2 " $(WORK)/model_$(1).status && \
  grep -q "^FAIL " $(WORK)/hint_mutant_$(1)/status && \
  test -s $(WORK)/hint_mutant_$(1)/engine_0/trace.vcd && \
  grep -qE "summary:   failed assertion hint_mutant_miter\.($(2)) .* step [0-9]+$$" $(WORK)/model_$(1).log

$(WORK)/selftest.pass: $(WORK)/model_bad.status $(WORK)/model_raw.status $(WORK)/equiv_bad.status $(WORK)/check.pass
	$(call counterexample,bad,pending_hint|port_bucket|port_tag)
	$(call counterexample,raw,port_bucket|port_tag)
	grep -q " exit $(EQUIV_UNEQUAL_EXIT) " $(WORK)/equiv_bad.status
	cat $(WORK)/model_bad.status $(WORK)/model_raw.status $(WORK)/equiv_bad.status > $@
	@echo "hint_mutant: the bad mutant and the survivor's raw ports were rejected"
