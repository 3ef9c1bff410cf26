# ----------------------------------------------------------------------------
# equiv.mk  Equivalence of a laid-out level against its RTL
# ----------------------------------------------------------------------------

# make -f checks/equiv.mk equiv-mvcc_slice
# make -f checks/equiv.mk equiv-mvcc_slice-selftest
# make -f checks/equiv.mk equiv-mvcc_engine
# make -f checks/equiv.mk REVISION=final equiv-mvcc_slice

LEVEL    ?= mvcc_slice
REVISION ?= base
THREADS  ?= 3
CPU_SET  ?= 4-6
BUDGET   ?= 1200
BAD_GATE ?= 100

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/equiv.mk
include $(ROOT)/flow/$(LEVEL)/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

LEVELS = mvcc_slice mvcc_engine

# With REVISION=final the level's settings name the patched RTL of
# build/final/rtl, and the final drop's layout is proved in a work folder of
# its own
ifeq ($(REVISION),final)
LAYOUTS := $(ROOT)/build/final_
RUNS    := equiv_final
else
LAYOUTS := $(ROOT)/build/
RUNS    := equiv
endif

# The checker refuses a path through a symbolic link, so the work folder is
# named by its real path
ifndef WORK
WORK := $(shell readlink -f $(ROOT)/build)/$(RUNS)/$(LEVEL)
endif
IN := $(WORK)/in

.PHONY: check selftest $(addprefix equiv-,$(LEVELS)) $(addsuffix -selftest,$(addprefix equiv-,$(LEVELS)))
check: $(WORK)/check.pass
selftest: $(WORK)/selftest.pass

$(addprefix equiv-,$(LEVELS)): equiv-%:
	$(MAKE) --no-print-directory -f $(ROOT)/checks/equiv.mk LEVEL=$* check

$(addsuffix -selftest,$(addprefix equiv-,$(LEVELS))): equiv-%-selftest:
	$(MAKE) --no-print-directory -f $(ROOT)/checks/equiv.mk LEVEL=$* selftest

# ============================================================================
# Level settings
# ============================================================================

# Slow-corner cell libraries of the thresholds in use, then the macros
CELL_FAMILIES = AO INVBUF OA SEQ SIMPLE
CELL_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(foreach family,$(CELL_FAMILIES),\
              $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_*.lib*)))
LIBS = $(CELL_LIBS) $(MACRO_LIBS)

# Clocks are the ports that the constraints clock, and scan enable is held
# low. The stitched scan outputs are no outputs of the RTL.
CLOCKS      = $(shell sed -n 's/^ *create_clock .*get_ports  *\([A-Za-z_0-9]*\) *\].*/\1/p' $(CONSTRAINTS))
HELD_LOW    = $(SCAN_ENABLE)
SCAN_PORTS  = $(sort $(foreach bit,$(SCAN_OUTPUTS),$(firstword $(subst [, ,$(bit)))))

# Each level is proved as routed: the tree stage rewires the scan chains
# and the repairs after it rebuild logic, so a placed netlist proves too
# little
LAYOUT ?= $(LAYOUTS)$(LEVEL)/final.v

# ============================================================================
# Reference and netlist copies
# ============================================================================

$(IN)/ref.v: $(VERILOG_FILES) $(LIBS) $(TOOLS_DIR)/tools.mk
	@mkdir -p $(@D)
	cd $(ROOT) && taskset -c $(CPU_SET) $(call equivalence_reference,$(DESIGN_NAME),$(LIBS),$(SCAN_PORTS),$(VERILOG_FILES),$@,$(WORK)/ref.log)
	@grep -vE "^(wire|memory|module|file) " $(IN)/ref.findings || true

$(IN)/layout.v: $(LAYOUT)
	@mkdir -p $(@D)
ifeq ($(suffix $(LAYOUT)),.odb)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(WORK)/write_netlist.tcl
	taskset -c $(CPU_SET) $(call pnr_script,$(WORK)/write_netlist.tcl,$(WORK)/write_netlist.log,$(THREADS))
else
	cp $< $@
endif

# The scan output ports become inner wires, as they are dropped from the
# reference. The proof pairs registers by their clocks, so the copies that
# the top's layout makes of a clock gate are folded back into the gate first,
# each only where its enables are proved the same function as the gate's.
$(IN)/net.v: $(IN)/layout.v $(ROOT)/checks/merge_gate_copies.py
	python3 $(ROOT)/checks/merge_gate_copies.py $< $(IN)/folded.v $(CELL_LIBS) | tee $(WORK)/folded.log
	perl -0777 -pe '$(foreach port,$(SCAN_PORTS),$(call drop_port,$(port)))' $(IN)/folded.v > $@
	! grep -qE "^ *output.*\b($(subst $(equivalence_space),|,$(SCAN_PORTS)))\b" $@

# A copy whose enable is another function must stop the fold
.PHONY: fold-selftest
fold-selftest: $(IN)/layout.v $(ROOT)/tests/cases/gate_copy_bad_enable.sh
	$(ROOT)/tests/cases/gate_copy_bad_enable.sh $(IN)/layout.v $(IN)/layout_bad_enable.v
	! python3 $(ROOT)/checks/merge_gate_copies.py $(IN)/layout_bad_enable.v $(IN)/folded_bad.v $(CELL_LIBS) \
	  > $(WORK)/fold_bad.log 2>&1
	grep -q "could not be proved the function that its gate takes" $(WORK)/fold_bad.log
	@echo "fold-selftest: a gate copy on another enable was refused"

drop_port = s/^(module\s+\w+\s*\()(.*?)(\);)/my ($$head, $$list, $$tail) = ($$1, $$2, $$3); \
  $$list =~ s{\s*\b$(1)\b\s*,|,\s*\b$(1)\b(?=\s*$$)}{}s; "$$head$$list$$tail"/sme; \
  s/^(\s*)output(\s+\[[^]]*\])?\s+$(1)\s*;/$$1wire$$2 $(1);/m;

$(IN)/net_bad.v: $(IN)/net.v $(ROOT)/tests/cases/equiv_bad_netlist.sh
	$(ROOT)/tests/cases/equiv_bad_netlist.sh $< $@ $(BAD_GATE)

# ============================================================================
# Proofs
# ============================================================================

$(WORK)/check.yaml: $(IN)/ref.v $(TOOLS_DIR)/tools.mk $(CONSTRAINTS)
	$(call equivalence_job,$@,$(DESIGN_NAME),$(LIBS),$(CLOCKS),$(HELD_LOW),in/net.v,$(THREADS),$(BUDGET))

$(WORK)/selftest.yaml: $(IN)/ref.v $(TOOLS_DIR)/tools.mk $(CONSTRAINTS)
	$(call equivalence_job,$@,$(DESIGN_NAME),$(LIBS),$(CLOCKS),$(HELD_LOW),in/net_bad.v,$(THREADS),$(BUDGET))

# $(call prove,NAME): runs NAME.yaml in the work folder, and writes its exit
# code and time to NAME.status whatever the verdict
define prove
	@rm -f $(WORK)/$(1).json $(WORK)/$(1).log $(WORK)/$(1).status
	@cd $(WORK) && start=$$(date +%s); \
	taskset -c $(CPU_SET) $(call equivalence,$(1).yaml,$(1).run); status=$$?; \
	echo "$(1) $(LEVEL) exit $$status in $$(( $$(date +%s) - start )) s" > $(1).status.new; \
	cat $(1).status.new; { $(call equivalence_verdict,$(1).run) || echo "equivalence: no verdict"; } | cut -c1-400; \
	mv $(1).status.new $(1).status
endef

$(WORK)/check.status: $(WORK)/check.yaml $(IN)/ref.v $(IN)/net.v
	$(call prove,check)

$(WORK)/selftest.status: $(WORK)/selftest.yaml $(IN)/ref.v $(IN)/net_bad.v
	$(call prove,selftest)

$(WORK)/check.pass: $(WORK)/check.status
	grep -q " exit 0 " $<
	cp $< $@

# The damaged copy must be unequal, not refused or undecided, and that means
# something only where the copy it was made from passes
$(WORK)/selftest.pass: $(WORK)/selftest.status $(WORK)/check.status
	grep -q " exit $(EQUIV_UNEQUAL_EXIT) " $(WORK)/selftest.status
	@grep -q " exit 0 " $(WORK)/check.status || \
	  { echo "equiv: $(LEVEL) itself does not pass, so the damaged copy proves nothing" >&2; exit 1; }
	cp $(WORK)/selftest.status $@
	@echo "equiv: the damaged $(LEVEL) netlist was rejected"
