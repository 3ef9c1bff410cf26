# ----------------------------------------------------------------------------
# views.mk  Abstract and timing views of the slice partition
# ----------------------------------------------------------------------------

# make -f flow/views.mk views
# The views come from the newest saved stage of the slice: the routed
# database once it exists, else the placed one, whose parasitics are
# estimated from placement.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
include $(ROOT)/tools/tools.mk

SLICE    := $(ROOT)/build/mvcc_slice
NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RAM_LIBS := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib
VIEW_THREADS ?= 4

SOURCE_ODB := $(firstword $(wildcard $(SLICE)/final.odb) $(SLICE)/placed.odb)
SOURCE_SPEF = $(if $(wildcard $(SLICE)/final.odb),$(wildcard $(SLICE)/final_$(1).spef),)

corner_libs = $(foreach f,AO INVBUF OA SEQ SIMPLE,$(foreach vt,R L,$(wildcard $(NLDM)/asap7sc7p5t_$(f)_$(vt)VT_$(1)_*.lib*))) $(RAM_LIBS)

.PHONY: views
views: $(SLICE)/mvcc_slice.lef $(SLICE)/mvcc_slice_slow.lib $(SLICE)/mvcc_slice_typical.lib $(SLICE)/mvcc_slice_fast.lib

$(SLICE)/views.sdc: $(ROOT)/constraints/mvcc_slice.sdc
	grep -v set_driving_cell $< > $@

# $(call view,CORNER,KIT_CORNER,LEF)
define view
	VIEW_LIBS="$(call corner_libs,$(2))" VIEW_ODB=$(SOURCE_ODB) VIEW_LEF=$(3) \
	VIEW_SDC=$(SLICE)/views.sdc VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	VIEW_SPEF="$(call SOURCE_SPEF,$(1))" VIEW_CORNER=$(1) VIEW_NAME=mvcc_slice \
	VIEW_LIB=$(SLICE)/mvcc_slice_$(1).lib \
	$(call pnr_script,$(ROOT)/flow/common/views.tcl,$(SLICE)/logs/views_$(1).log,$(VIEW_THREADS))
endef

$(SLICE)/mvcc_slice_slow.lib $(SLICE)/mvcc_slice.lef &: $(SOURCE_ODB) $(SLICE)/views.sdc $(ROOT)/flow/common/views.tcl
	$(call view,slow,SS,$(SLICE)/mvcc_slice.lef)

$(SLICE)/mvcc_slice_typical.lib: $(SOURCE_ODB) $(SLICE)/views.sdc $(ROOT)/flow/common/views.tcl
	$(call view,typical,TT,)

$(SLICE)/mvcc_slice_fast.lib: $(SOURCE_ODB) $(SLICE)/views.sdc $(ROOT)/flow/common/views.tcl
	$(call view,fast,FF,)
