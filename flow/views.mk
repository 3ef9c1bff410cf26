# ----------------------------------------------------------------------------
# views.mk  Slice views under the names the top reads
# ----------------------------------------------------------------------------

# make -f flow/views.mk views
# The routed slice's abstract stage writes its LEF and one Liberty view a
# corner; the top's flow and sign-off take them under these names. The mean
# clock insertion of the slice's port registers at SS and FF goes with
# them, for the top's tree.

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REVISION ?= base
SLICE := $(ROOT)/build/$(if $(filter final,$(REVISION)),final_)mvcc_slice
VIEWS := $(SLICE)/abstract

.PHONY: views
views:
	$(MAKE) --no-print-directory -f $(ROOT)/flow/flow.mk DESIGN=mvcc_slice REVISION=$(REVISION) abstract
	cp $(VIEWS)/mvcc_slice.lef $(SLICE)/mvcc_slice.lef.new
	cp $(VIEWS)/mvcc_slice_ss.lib $(SLICE)/mvcc_slice_slow.lib.new
	cp $(VIEWS)/mvcc_slice_tt.lib $(SLICE)/mvcc_slice_typical.lib.new
	cp $(VIEWS)/mvcc_slice_ff.lib $(SLICE)/mvcc_slice_fast.lib.new
	cp $(SLICE)/final.gds $(SLICE)/mvcc_slice.gds.new
	printf 'slow %s fast %s\n' \
	  "$$(awk '/^port registers/ {print $$(NF-4)}' $(SLICE)/reports/final.txt)" \
	  "$$(awk '/^port registers/ {print $$(NF-4)}' $(SLICE)/reports/final_ff.txt)" > $(SLICE)/mvcc_slice_insertion.txt.new
	grep -qE '^slow [0-9.]+ fast [0-9.]+$$' $(SLICE)/mvcc_slice_insertion.txt.new
	for view in mvcc_slice.lef mvcc_slice_slow.lib mvcc_slice_typical.lib mvcc_slice_fast.lib mvcc_slice.gds mvcc_slice_insertion.txt; do \
	  if cmp -s $(SLICE)/$$view.new $(SLICE)/$$view; then rm $(SLICE)/$$view.new; \
	  else mv $(SLICE)/$$view.new $(SLICE)/$$view; fi; \
	done
