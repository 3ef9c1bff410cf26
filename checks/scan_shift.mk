# ----------------------------------------------------------------------------
# scan_shift.mk  Scan shift simulation of a routed level
# ----------------------------------------------------------------------------

# make -f checks/scan_shift.mk LEVEL=mvcc_slice check
# make -f checks/scan_shift.mk LEVEL=mvcc_engine selftest
# make -f checks/scan_shift.mk LEVEL=mvcc_slice REVISION=final check

LEVEL    ?= mvcc_slice
REVISION ?= base
STAGE    ?= final
SEED     ?= 1
THREADS  ?= 3
CPU_SET  ?= 0-2

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# The final drop's layouts and its patched tree, in a work folder of their
# own
ifeq ($(REVISION),final)
WORK    := $(ROOT)/build/own_checks_final
LAYOUTS := $(ROOT)/build/final_
SOURCE  := $(ROOT)/build/final
else
WORK    := $(ROOT)/build/own_checks
LAYOUTS := $(ROOT)/build/
SOURCE  := $(ROOT)
endif
HERE := $(WORK)/$(LEVEL)

CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
RAM_MODELS  := $(wildcard $(SOURCE)/tb/models/*.sv)

# $(call config,LEVEL,VARIABLE): a setting of the level's layout
config = $(shell sed -n 's/^export $(2) *= *//p' $(ROOT)/flow/$(1)/config.mk)

.PHONY: check selftest
check: $(HERE)/scan_shift.log
selftest: $(HERE)/scan_shift_cut.log

# ============================================================================
# Copies of the levels' last databases
# ============================================================================

$(WORK)/%/$(STAGE).odb: $(LAYOUTS)%/$(STAGE).odb
	@mkdir -p $(@D)
	cp $< $@

$(WORK)/%/$(STAGE).v: $(WORK)/%/$(STAGE).odb
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(call pnr_script,$(@D)/write_netlist.tcl,$(@D)/write_netlist.log,$(THREADS))

# The kit's cell models cover the RVT cells alone. An LVT cell has the same
# function as its RVT twin, so the simulated copy names the RVT model.
$(WORK)/%/$(STAGE)_sim.v: $(WORK)/%/$(STAGE).v
	sed -E 's/(_ASAP7_75t)_L\b/\1_R/g' $< > $@

$(WORK)/%/$(STAGE)_cut.v: $(WORK)/%/$(STAGE)_sim.v $(ROOT)/tests/cases/scan_cut_chain.sh
	$(ROOT)/tests/cases/scan_cut_chain.sh $< $@

# ============================================================================
# Chains traced in the database
# ============================================================================

$(WORK)/%/scan_trace.txt: $(WORK)/%/$(STAGE).odb $(ROOT)/flow/common/scan_check.tcl
	CHECK_ODB=$< SCAN_INPUTS="$(call config,$*,SCAN_INPUTS)" SCAN_OUTPUTS="$(call config,$*,SCAN_OUTPUTS)" \
	$(call pnr_script,$(ROOT)/flow/common/scan_check.tcl,$(@D)/scan_check.log,$(THREADS)) \
	  || { grep "scan_check" $(@D)/scan_check.log; exit 1; }
	grep -E "^scan_check: scan_in\[[0-9]+\] to scan_out\[[0-9]+\], [0-9]+ flops, [0-9]+ inversions$$" \
	  $(@D)/scan_check.log | tr -d '[],' | awk '{sub(/scan_in/, "", $$2); print $$2, $$5, $$7}' > $@
	test $$(wc -l < $@) -eq $(words $(call config,$*,SCAN_INPUTS))

# One line a chain with its port bit, length and polarity. At the top, chain
# 4s+i runs through chain i of slice s. The repeaters between the top's ports
# and the slice are not traced, so those chains carry no polarity (-1) and
# the bench takes it from the first bit that arrives.
ifeq ($(LEVEL),mvcc_engine)
CHAIN_COUNT = 20
TRACES = $(WORK)/mvcc_slice/scan_trace.txt $(HERE)/scan_trace.txt
$(HERE)/scan_chains.txt: $(TRACES)
	awk 'FNR == NR {for (s = 0; s < 4; s++) print 4 * s + $$1, $$2, -1; next} {print $$1, $$2, $$3 % 2}' \
	  $(TRACES) | sort -n > $@
else
CHAIN_COUNT = 4
$(HERE)/scan_chains.txt: $(HERE)/scan_trace.txt
	awk '{print $$1, $$2, $$3 % 2}' $< > $@
endif

$(HERE)/scan_chains.svh: $(HERE)/scan_chains.txt
	test "$$(cut -d' ' -f1 $< | paste -sd' ')" = "$$(seq -s' ' 0 $$(($(CHAIN_COUNT) - 1)))"
	{ echo "localparam int CHAINS = $(CHAIN_COUNT);"; \
	  echo "localparam int LENGTH [CHAINS] = '{$$(cut -d' ' -f2 $< | paste -sd,)};"; \
	  echo "localparam int INVERT [CHAINS] = '{$$(cut -d' ' -f3 $< | paste -sd,)};"; } > $@

# ============================================================================
# Simulation
# ============================================================================

# The top runs with the slice's netlist as the model of each slice instance
NETLIST_SIM = $(HERE)/$(STAGE)_sim.v $(if $(filter mvcc_engine,$(LEVEL)),$(WORK)/mvcc_slice/$(STAGE)_sim.v)
NETLIST_CUT = $(HERE)/$(STAGE)_cut.v $(if $(filter mvcc_engine,$(LEVEL)),$(WORK)/mvcc_slice/$(STAGE)_sim.v)

# $(call file_list,NETLISTS): timing checks and paths are off in the cells
define file_list
	{ echo "$(SIM_NETLIST_OPTIONS)"; \
	  $(if $(filter mvcc_engine,$(LEVEL)),echo "+define+SCAN_ENGINE";) \
	  echo "+incdir+$(HERE)"; \
	  printf '%s\n' $(CELL_MODELS) $(RAM_MODELS) $(1) $(ROOT)/checks/scan_shift_tb.sv; } > $@
endef

$(HERE)/scan_shift.f: $(NETLIST_SIM) $(HERE)/scan_chains.svh
	$(call file_list,$(NETLIST_SIM))

$(HERE)/scan_shift_cut.f: $(NETLIST_CUT) $(HERE)/scan_chains.svh
	$(call file_list,$(NETLIST_CUT))

$(HERE)/scan_shift.log: $(HERE)/scan_shift.f $(ROOT)/checks/scan_shift_tb.sv
	@start=$$(date +%s); \
	taskset -c $(CPU_SET) $(call simulate,$<,scan_shift_tb,$(SEED),$@.run); status=$$?; \
	echo "scan_shift: $(LEVEL) simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep "^scan_shift:\|SCAN" $@.run; \
	test $$status -eq 0 && grep -q "^SCAN PASS" $@.run
	mv $@.run $@

# The cut netlist must fail on a chain mismatch, not on a crash
$(HERE)/scan_shift_cut.log: $(HERE)/scan_shift_cut.f $(ROOT)/checks/scan_shift_tb.sv
	@start=$$(date +%s); \
	taskset -c $(CPU_SET) $(call simulate,$<,scan_shift_tb,$(SEED),$@.run); status=$$?; \
	echo "scan_shift: cut $(LEVEL) simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep "^scan_shift:\|SCAN" $@.run; \
	test $$status -ne 0 && grep -q "SCAN FAIL" $@.run && grep -q "^scan_shift: chain .* errors [1-9]" $@.run
	mv $@.run $@
	@echo "scan_shift: the cut chain was rejected"
