# ----------------------------------------------------------------------------
# handoff.mk  Views of each level for chip integration
# ----------------------------------------------------------------------------

# make -f flow/handoff.mk handoff REVISION=base
# Each level's views go to build/handoff/REVISION/LEVEL: GDS, final netlist,
# abstract LEF, Liberty at SS, TT and FF (each corner timed in a session of
# its own), SPEF for each corner and the constraints of each mode written
# flat. The platform has one set of extraction rules, so the three SPEF
# files hold the same extraction, as sign-off's do.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

REVISION ?= base
LEVELS   := mvcc_slice mvcc_engine
MODES    := func shift
CORNERS  := ss tt ff
HANDOFF  := $(ROOT)/build/handoff/$(REVISION)

# A revision's level is built in build/LEVEL (base) or build/final_LEVEL
build_of = $(ROOT)/build/$(if $(filter base,$(REVISION)),,final_)$(1)

.PHONY: handoff $(addprefix handoff-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS))

# The top's views read the slice's, so the slice goes first
handoff-mvcc_engine: handoff-mvcc_slice

$(addprefix handoff-,$(LEVELS)): handoff-%:
	$(MAKE) --no-print-directory -f $(ROOT)/flow/flow.mk DESIGN=$* BUILD=$(call build_of,$*) \
	  $(if $(filter mvcc_engine,$*),SLICE_VIEWS=$(call build_of,mvcc_slice)) abstract
	@mkdir -p $(HANDOFF)/$*
	cp $(call build_of,$*)/final.gds $(HANDOFF)/$*/$*.gds
	cp $(call build_of,$*)/final.v $(HANDOFF)/$*/$*.v
	cp $(call build_of,$*)/abstract/$*.lef $(HANDOFF)/$*/$*.lef
	$(foreach corner,$(CORNERS),cp $(call build_of,$*)/abstract/$*_$(corner).lib $(HANDOFF)/$*/$*_$(corner).lib &&) true
	$(foreach corner,$(CORNERS),cp $(call build_of,$*)/abstract/$*.spef $(HANDOFF)/$*/$*_$(corner).spef &&) true
	$(foreach mode,$(MODES),\
	  HANDOFF_LIBS="$$($(MAKE) -s --no-print-directory -f $(ROOT)/flow/flow.mk DESIGN=$* BUILD=$(call build_of,$*) \
	    $(if $(filter mvcc_engine,$*),SLICE_VIEWS=$(call build_of,mvcc_slice)) print-slow-libs)" \
	  HANDOFF_ODB=$(call build_of,$*)/final.odb HANDOFF_MODE=$(mode) \
	  HANDOFF_CONSTRAINTS=$(ROOT)/constraints/$*.sdc HANDOFF_SDC=$(HANDOFF)/$*/$*_$(mode).sdc \
	  $(call pnr_script,$(ROOT)/flow/common/handoff_sdc.tcl,$(HANDOFF)/$*/$*_$(mode)_sdc.log,1) &&) true
	@ls -l $(HANDOFF)/$*
