# ----------------------------------------------------------------------------
# Makefile  Builds, checks and sign-off of the Backstay-MVCC engine
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT   := $(abspath .)
LEVELS := mvcc_slice mvcc_engine
OUT    := build

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include models/model.mk

.PHONY: all ci lock bench synth place views early fpcheck fpcheck-selftest fpcheck-outline-selftest route-check-selftest signoff clean help
all: place

help:
	@echo "make ci          CI checks: lock, design, bench, mutants and coverage, both levels routed, early sign-off, the own checks and equivalence"
	@echo "make place       synthesis, floorplan and placement of both levels"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every level routed from a clean build, the sign-off command on each, then the own scripts"

# ============================================================================
# Flow, level by level
# ============================================================================

# The top places against the slice's abstract, so the slice goes first
synth-%:
	$(MAKE) -f flow/flow.mk DESIGN=$* synth

place-%:
	$(MAKE) -f flow/flow.mk DESIGN=$* place

ROUTE = $(addprefix route-,$(LEVELS))
.PHONY: $(ROUTE)
$(ROUTE): route-%:
	$(MAKE) -f flow/flow.mk DESIGN=$* final

place-mvcc_engine route-mvcc_engine: views

views: route-mvcc_slice
	$(MAKE) -f flow/views.mk views

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# ============================================================================
# Sign-off command groups
# ============================================================================

lock:
	signoff lock

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(OUT)/signoff_bench_$*

bench: $(addprefix bench-,$(LEVELS))

early-%: place-%
	signoff run signoff/$*.toml --early $(OUT)/$*/placed.def -j $(SIGNOFF_JOBS) --out $(OUT)/signoff_early_$*

early: $(addprefix early-,$(LEVELS))

# ============================================================================
# Own checks
# ============================================================================

TECH_LEF  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RLS]*_1x_220121a.lef)
RAM_LEFS  = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x256.lef)

fpcheck-%: place-%
	LEVEL=$* DEF=$(OUT)/$*/placed.def CONFIG=flow/$*/config.mk \
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS) $(wildcard $(OUT)/mvcc_slice/mvcc_slice.lef)" \
	openroad -exit -no_init -no_splash checks/floorplan_check.tcl

fpcheck: $(addprefix fpcheck-,$(LEVELS))

# The route check also reads the gate's logs: constraints that match
# nothing, unconstrained endpoints, macros, supply pins and unrouted nets.
# A gate that fails still leaves its logs for the route check to count.
ROUTE_CHECK = $(addprefix route-check-,$(LEVELS))
ROUTE_GATE  = $(OUT)/own_checks2/route_gate
.PHONY: $(ROUTE_CHECK)
$(ROUTE_CHECK): route-check-%: route-%
	-$(MAKE) --no-print-directory -f checks/routed_checks.mk route-gate LEVEL=$* \
	  BUILD_DIR=$(abspath $(OUT))/$* GATE_DIR=$(abspath $(ROUTE_GATE))/$* SLICE_VIEWS=$(abspath $(OUT))/mvcc_slice
	checks/route_check.sh $* $(OUT)/$* $(ROUTE_GATE)/$*

# The route check must reject a router violation, a hold miss, overlapping
# macros, an unrouted net, open ground pins, unconstrained outputs and a
# constraint on a port that does not exist
route-check-selftest: route-mvcc_slice
	tests/cases/route_check_bad_input.sh $(OUT)/mvcc_slice $(OUT)/route_check_bad constraints/mvcc_slice.sdc
	-$(MAKE) --no-print-directory -f checks/routed_checks.mk route-gate LEVEL=mvcc_slice \
	  BUILD_DIR=$(abspath $(OUT))/route_check_bad GATE_DIR=$(abspath $(OUT))/route_check_bad/gate \
	  GATE_SDC=$(abspath $(OUT))/route_check_bad/constraints.sdc
	! checks/route_check.sh mvcc_slice $(OUT)/route_check_bad $(OUT)/route_check_bad/gate > $(OUT)/route_check_bad.log
	grep -q "CHECK drc FAIL" $(OUT)/route_check_bad.log
	grep -q "CHECK hold/FF FAIL" $(OUT)/route_check_bad.log
	grep -q "CHECK macros FAIL" $(OUT)/route_check_bad.log
	grep -q "CHECK unrouted FAIL" $(OUT)/route_check_bad.log
	grep -q "CHECK supply_pins FAIL" $(OUT)/route_check_bad.log
	grep -q "CHECK unconstrained/func FAIL" $(OUT)/route_check_bad.log
	grep -q "CHECK sdc_match/func FAIL" $(OUT)/route_check_bad.log
	@echo "route-check-selftest: the failing layout was rejected"

# The check must reject a damaged copy of the placed slice
fpcheck-selftest: place-mvcc_slice
	tests/cases/floorplan_bad_input.sh $(OUT)/mvcc_slice/placed.def $(OUT)/mvcc_slice/placed_bad.def
	! LEVEL=mvcc_slice DEF=$(OUT)/mvcc_slice/placed_bad.def CONFIG=flow/mvcc_slice/config.mk \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS)" \
	  openroad -exit -no_init -no_splash checks/floorplan_check.tcl > $(OUT)/mvcc_slice/fpcheck_bad.log 2>&1
	grep -q "CHECK macro_orientation FAIL" $(OUT)/mvcc_slice/fpcheck_bad.log
	grep -q "CHECK pin_sides FAIL" $(OUT)/mvcc_slice/fpcheck_bad.log
	@echo "fpcheck-selftest: the damaged layout was rejected"

# The check must reject a slice whose core lost half its rows (utilization)
# and a top whose southern channel is 16 um wide (channels)
fpcheck-outline-selftest: place-mvcc_slice place-mvcc_engine
	tests/cases/floorplan_bad_outline.sh mvcc_slice $(OUT)/mvcc_slice/placed.def $(OUT)/mvcc_slice/placed_rows.def
	! LEVEL=mvcc_slice DEF=$(OUT)/mvcc_slice/placed_rows.def CONFIG=flow/mvcc_slice/config.mk \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS)" \
	  openroad -exit -no_init -no_splash checks/floorplan_check.tcl > $(OUT)/mvcc_slice/fpcheck_rows.log 2>&1
	grep -q "CHECK utilization FAIL" $(OUT)/mvcc_slice/fpcheck_rows.log
	tests/cases/floorplan_bad_outline.sh mvcc_engine $(OUT)/mvcc_engine/placed.def $(OUT)/mvcc_engine/placed_channel.def
	! LEVEL=mvcc_engine DEF=$(OUT)/mvcc_engine/placed_channel.def CONFIG=flow/mvcc_engine/config.mk \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS) $(OUT)/mvcc_slice/mvcc_slice.lef" \
	  openroad -exit -no_init -no_splash checks/floorplan_check.tcl > $(OUT)/mvcc_engine/fpcheck_channel.log 2>&1
	grep -q "CHECK channels FAIL" $(OUT)/mvcc_engine/fpcheck_channel.log
	@echo "fpcheck-outline-selftest: the halved core and the wide channel were rejected"

# Scan shift through the final netlist of each routed level, and the
# four-state power-up reset of the RTL. They work on copies in
# $(OUT)/own_checks and read the routed levels as they stand without starting
# the flow, so the levels are routed first.
SCAN_SHIFT = $(addprefix scan-shift-,$(LEVELS))
.PHONY: $(SCAN_SHIFT) $(addsuffix -selftest,$(SCAN_SHIFT)) reset-x reset-x-selftest

$(SCAN_SHIFT): scan-shift-%:
	$(MAKE) -f checks/scan_shift.mk LEVEL=$* check

$(addsuffix -selftest,$(SCAN_SHIFT)): scan-shift-%-selftest:
	$(MAKE) -f checks/scan_shift.mk LEVEL=$* selftest

reset-x:
	$(MAKE) -f checks/reset_x.mk check

reset-x-selftest:
	$(MAKE) -f checks/reset_x.mk selftest

# Equivalence of each level's last netlist with its RTL, on copies in
# $(OUT)/equiv; like the scan shift, it reads the layouts as they stand
EQUIV = $(addprefix equiv-,$(LEVELS))
.PHONY: $(EQUIV) $(addsuffix -selftest,$(EQUIV))
$(EQUIV) $(addsuffix -selftest,$(EQUIV)):
	$(MAKE) -f checks/equiv.mk $@

# The fold of the top's clock-gate copies ahead of its proof
.PHONY: fold-selftest
fold-selftest:
	$(MAKE) --no-print-directory -f checks/equiv.mk LEVEL=mvcc_engine fold-selftest

# Timing of the routed levels on copies in $(OUT)/own_checks2: the top with
# its slices read flat, and the clock arrival at the port registers of both
# levels. Like the scan shift they read the layouts as they stand, so both
# levels are routed first.
ROUTED_TIMING = flat-timing flat-timing-selftest port-clocks port-clocks-selftest clock-roles clock-roles-selftest
.PHONY: $(ROUTED_TIMING)
$(ROUTED_TIMING):
	$(MAKE) --no-print-directory -f checks/routed_checks.mk $@

# SLVT share of each level's cells, at most 32%
# Macros and the slice partition are no cells of the level that holds them.
VT_SHARE_LIMIT = 32
VT_SHARE = $(addprefix vt-share-,$(LEVELS))
.PHONY: vt-share vt-share-selftest $(VT_SHARE)
macro_names = $(shell sed -n 's/^MACRO_NAMES *= *//p' flow/$(1)/config.mk)

$(VT_SHARE): vt-share-%:
	checks/vt_share.py $* $(OUT)/$*/final.v $(VT_SHARE_LIMIT) --not-cells $(call macro_names,$*) --pending signoff/pending

vt-share: $(VT_SHARE)

# The check must reject a slice netlist with two cells in five renamed to
# SLVT, and an empty netlist
VT_BAD = $(OUT)/own_checks2/vt_share
vt-share-selftest:
	tests/cases/vt_share_bad_netlist.sh $(OUT)/mvcc_slice/final.v $(VT_BAD)/slvt.v
	! checks/vt_share.py mvcc_slice $(VT_BAD)/slvt.v $(VT_SHARE_LIMIT) --not-cells $(call macro_names,mvcc_slice) > $(VT_BAD)/slvt.log
	grep -q "CHECK vt_share/mvcc_slice FAIL" $(VT_BAD)/slvt.log
	: > $(VT_BAD)/empty.v
	! checks/vt_share.py mvcc_slice $(VT_BAD)/empty.v $(VT_SHARE_LIMIT) > $(VT_BAD)/empty.log
	grep -q "CHECK netlist/mvcc_slice FAIL" $(VT_BAD)/empty.log
	@echo "vt-share-selftest: the SLVT-heavy and the empty netlist were rejected"

# The top's supply sources are generated from its routed DEF and committed.
# The check regenerates them and fails where the committed file differs,
# and its self-test must reject a copy with one point moved off its strap.
BUMPS = $(OUT)/own_checks/bumps
.PHONY: bumps-check bumps-check-selftest
bumps-check: route-mvcc_engine
	@mkdir -p $(BUMPS)
	flow/mvcc_engine/bumps.py $(OUT)/mvcc_engine/final.def $(OUT)/mvcc_slice/mvcc_slice.lef $(BUMPS)/power.toml
	cmp $(BUMPS)/power.toml signoff/mvcc_engine.power.toml
	@echo "bumps-check: signoff/mvcc_engine.power.toml matches the routed top"

bumps-check-selftest: route-mvcc_engine
	@mkdir -p $(BUMPS)
	sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1.000, /' signoff/mvcc_engine.power.toml > $(BUMPS)/moved.toml
	flow/mvcc_engine/bumps.py $(OUT)/mvcc_engine/final.def $(OUT)/mvcc_slice/mvcc_slice.lef $(BUMPS)/power.toml
	! cmp -s $(BUMPS)/power.toml $(BUMPS)/moved.toml
	@echo "bumps-check-selftest: the moved point was rejected"

# The top's static drop with each slice's current drawn where its cells
# draw it, added to the slice's own drop. The sign-off command hangs each
# slice's whole current at the centres of its pin straps; this stands in
# for its IR check at the top (signoff/pending). It reads the power tables
# of the last whole sign-off run of each level.
IR_SPREAD = $(MAKE) --no-print-directory -f checks/ir_spread.mk \
  TOP_SIGNOFF=$(abspath $(OUT))/signoff/mvcc_engine SLICE_SIGNOFF=$(abspath $(OUT))/signoff/mvcc_slice
.PHONY: ir-spread ir-spread-centre ir-spread-selftest
ir-spread ir-spread-centre ir-spread-selftest:
	$(IR_SPREAD) $@

# The same on the final drop, whose grid, bumps and slice straps are the
# base's (floorplan check), from the final's own sign-off runs
.PHONY: ir-spread-final
ir-spread-final:
	$(MAKE) --no-print-directory -f checks/ir_spread.mk WORK=$(abspath $(OUT))/ir_diag_final \
	  TOP_DEF=$(abspath $(OUT))/final_mvcc_engine/final.def SLICE_DEF=$(abspath $(OUT))/final_mvcc_slice/final.def \
	  SLICE_LEF=$(abspath $(OUT))/final_mvcc_slice/mvcc_slice.lef \
	  TOP_SIGNOFF=$(abspath $(OUT))/signoff/mvcc_engine_final SLICE_SIGNOFF=$(abspath $(OUT))/signoff/mvcc_slice_final ir-spread

# The same checks on the final drop's layouts (build/final_LEVEL) and its
# patched RTL (build/final/rtl), each in work folders of its own, so that
# they can run beside the base's. They read the layouts as they stand and
# start no flow. No miss of the final drop is excused: every entry of
# signoff/pending names a run of the base, so these checks read no list.
FPCHECK_FINAL     = $(addprefix fpcheck-final-,$(LEVELS))
ROUTE_CHECK_FINAL = $(addprefix route-check-final-,$(LEVELS))
SCAN_SHIFT_FINAL  = $(addprefix scan-shift-final-,$(LEVELS))
EQUIV_FINAL       = $(addprefix equiv-final-,$(LEVELS))
VT_SHARE_FINAL    = $(addprefix vt-share-final-,$(LEVELS))
.PHONY: $(FPCHECK_FINAL) fpcheck-final-selftest $(ROUTE_CHECK_FINAL) flat-timing-final port-clocks-final \
        vt-share-final $(VT_SHARE_FINAL) $(SCAN_SHIFT_FINAL) reset-x-final $(EQUIV_FINAL)

# The drop keeps the base's outline, macro placement, pins and power grid,
# so the floorplan check also compares each placed level with the base's.
# $(call fpcheck_final,LEVEL,DEF)
fpcheck_final = LEVEL=$(1) REVISION=final DEF=$(2) CONFIG=flow/$(1)/config.mk BASE_DEF=$(OUT)/$(1)/placed.def \
  LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS) $(if $(filter mvcc_engine,$(1)),$(OUT)/final_mvcc_slice/mvcc_slice.lef)" \
  BASE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEFS) $(if $(filter mvcc_engine,$(1)),$(OUT)/mvcc_slice/mvcc_slice.lef)" \
  openroad -exit -no_init -no_splash checks/floorplan_check.tcl

$(FPCHECK_FINAL): fpcheck-final-%: $(OUT)/final_%/placed.def $(OUT)/%/placed.def
	$(call fpcheck_final,$*,$(OUT)/final_$*/placed.def)

# The check must find a macro moved in a copy of the final slice, as more
# differences than the true layout has. A copy of the base slice with its
# outline, a macro, a pin and an M6 strap moved must fail on each, the last
# three as exactly one item moved, whatever the final layout holds.
FPCHECK_BAD = $(OUT)/own_checks_final/fpcheck
base_differ = sed -n "s/^CHECK base_$(2) [A-Z]* .*, \([0-9]*\) differ.*/\1/p" $(1)

fpcheck-final-selftest: $(OUT)/final_mvcc_slice/placed.def $(OUT)/mvcc_slice/placed.def
	@mkdir -p $(FPCHECK_BAD)
	tests/cases/floorplan_off_base.sh $(OUT)/final_mvcc_slice/placed.def $(FPCHECK_BAD)/final_moved.def
	tests/cases/floorplan_off_base.sh $(OUT)/mvcc_slice/placed.def $(FPCHECK_BAD)/base_moved.def
	-$(call fpcheck_final,mvcc_slice,$(OUT)/final_mvcc_slice/placed.def) > $(FPCHECK_BAD)/true.log 2>&1
	! $(call fpcheck_final,mvcc_slice,$(FPCHECK_BAD)/final_moved.def) > $(FPCHECK_BAD)/final_moved.log 2>&1
	! $(call fpcheck_final,mvcc_slice,$(FPCHECK_BAD)/base_moved.def) > $(FPCHECK_BAD)/base_moved.log 2>&1
	grep -h "^CHECK base_" $(FPCHECK_BAD)/true.log $(FPCHECK_BAD)/final_moved.log $(FPCHECK_BAD)/base_moved.log | cut -c1-240
	grep -q "^CHECK base_macros FAIL" $(FPCHECK_BAD)/final_moved.log
	true_count=$$($(call base_differ,$(FPCHECK_BAD)/true.log,macros)); moved_count=$$($(call base_differ,$(FPCHECK_BAD)/final_moved.log,macros)); \
	echo "base_macros: $$true_count differ in the final slice, $$moved_count with a macro moved"; \
	test -n "$$true_count" && test -n "$$moved_count" && test $$moved_count -gt $$true_count
	for item in macros pins grid; do \
	  grep -q "^CHECK base_$$item FAIL .*, 2 differ, " $(FPCHECK_BAD)/base_moved.log || exit 1; \
	done
	grep -q "^CHECK base_outline FAIL" $(FPCHECK_BAD)/base_moved.log
	@echo "fpcheck-final-selftest: the moved outline, macro, pin and strap were rejected"

ROUTE_GATE_FINAL = $(OUT)/own_checks2_final/route_gate
$(ROUTE_CHECK_FINAL): route-check-final-%:
	-$(MAKE) --no-print-directory -f checks/routed_checks.mk route-gate LEVEL=$* REVISION=final \
	  BUILD_DIR=$(abspath $(OUT))/final_$* GATE_DIR=$(abspath $(ROUTE_GATE_FINAL))/$* SLICE_VIEWS=$(abspath $(OUT))/final_mvcc_slice
	checks/route_check.sh $* $(OUT)/final_$* $(ROUTE_GATE_FINAL)/$* /dev/null

flat-timing-final port-clocks-final: %-final:
	$(MAKE) --no-print-directory -f checks/routed_checks.mk REVISION=final $*

$(VT_SHARE_FINAL): vt-share-final-%:
	checks/vt_share.py final_$* $(OUT)/final_$*/final.v $(VT_SHARE_LIMIT) --not-cells $(call macro_names,$*)

vt-share-final: $(VT_SHARE_FINAL)

$(SCAN_SHIFT_FINAL): scan-shift-final-%:
	$(MAKE) -f checks/scan_shift.mk LEVEL=$* REVISION=final check

reset-x-final:
	$(MAKE) -f checks/reset_x.mk REVISION=final check

# Each final netlist is proved against the patched RTL
$(EQUIV_FINAL): equiv-final-%:
	$(MAKE) -f checks/equiv.mk REVISION=final equiv-$*

# The sweep's hint-load survivor of the final drop's mutant check (final
# drop ECO, section 4.1), proved equivalent on the patched unit, and a
# mutant that loads while a hint is pending rejected
.PHONY: hint-mutant-proof hint-mutant-proof-selftest
hint-mutant-proof: final-tree
	$(MAKE) --no-print-directory -f checks/hint_mutant.mk check

hint-mutant-proof-selftest: final-tree
	$(MAKE) --no-print-directory -f checks/hint_mutant.mk selftest

# Each assertion of the slices must fail on its mutant of the base RTL or of
# the patched final tree (tests/cases/assert_*.patch), and the design must
# pass the same runs
.PHONY: assert-mutants
assert-mutants: final-tree
	$(MAKE) --no-print-directory -f checks/assert_mutants.mk -j 3 check

# ============================================================================
# Final drop
# ============================================================================

# The reclaim sweep is a patch of a copy of the tree (build/final), laid out
# with the base's scripts and settings into build/final_LEVEL
include eco/eco.mk

ROUTE_FINAL = $(addprefix route-final-,$(LEVELS))
.PHONY: $(ROUTE_FINAL) views-final
$(ROUTE_FINAL): route-final-%: final-tree
	$(MAKE) -f flow/flow.mk DESIGN=$* REVISION=final final

route-final-mvcc_engine: views-final

# The final's floorplan takes the base's pin placement
route-final-mvcc_slice: route-mvcc_slice
route-final-mvcc_engine: route-mvcc_engine

views-final: route-final-mvcc_slice
	$(MAKE) -f flow/views.mk views REVISION=final

# The [frozen] except list of each final level names the cells of the base
# that its ECO removed or moved and the registers and clock buffers that it
# added. eco-except writes the lists from the layouts, and
# eco-except-check fails where a committed list is not the layout's.
ECO_EXCEPT       = $(addprefix eco-except-,$(LEVELS))
ECO_EXCEPT_CHECK = $(addprefix eco-except-check-,$(LEVELS))
.PHONY: eco-except $(ECO_EXCEPT) $(ECO_EXCEPT_CHECK) eco-except-check eco-except-selftest

# $(call eco_except,LEVEL,OUTPUT)
eco_except = python3 flow/common/eco_except.py $(OUT)/$(1)/final.def $(OUT)/final_$(1)/final.def \
  --output $(2) --record $(OUT)/final_$(1)/reports/eco_except.txt

$(ECO_EXCEPT): eco-except-%:
	$(call eco_except,$*,signoff/$*_final.eco.toml)
	cat $(OUT)/final_$*/reports/eco_except.txt

eco-except: $(ECO_EXCEPT)

$(ECO_EXCEPT_CHECK): eco-except-check-%:
	$(call eco_except,$*,$(OUT)/final_$*/eco_except.toml)
	diff -q signoff/$*_final.eco.toml $(OUT)/final_$*/eco_except.toml
	@echo "eco-except-check-$*: the committed list is the layout's"

eco-except-check: $(ECO_EXCEPT_CHECK)

# The check must fail on a list that lacks one removed cell of the slice,
# and the lists must not be written where the ECO moved a macro, a tap or a
# clock buffer of the base
ECO_EXCEPT_BAD = $(OUT)/own_checks_final/eco_except
eco-except-selftest:
	@mkdir -p $(ECO_EXCEPT_BAD)
	awk '/^  # removed/ {skip = 1; print; next} skip == 1 {skip = 0; next} {print}' \
	  signoff/mvcc_slice_final.eco.toml > $(ECO_EXCEPT_BAD)/short.toml
	$(call eco_except,mvcc_slice,$(ECO_EXCEPT_BAD)/layout.toml)
	! diff -q $(ECO_EXCEPT_BAD)/short.toml $(ECO_EXCEPT_BAD)/layout.toml
	@echo "eco-except-selftest: a list short of one removed cell was rejected"
	for pattern in '^fakeram' '^TAPCELL' '^clkbuf_'; do \
	  moved=$$(tests/cases/eco_except_moved.sh $(OUT)/final_mvcc_slice/final.def $(ECO_EXCEPT_BAD)/moved.def "$$pattern" 2>&1 \
	    | sed -n 's/^moved \([^ ]*\) .*/\1/p' | tr -d '\\') || exit 1; \
	  test -n "$$moved" || { echo "eco-except-selftest: no cell moved for $$pattern"; exit 1; }; \
	  if python3 flow/common/eco_except.py $(OUT)/mvcc_slice/final.def $(ECO_EXCEPT_BAD)/moved.def \
	      --output $(ECO_EXCEPT_BAD)/moved.toml --record $(ECO_EXCEPT_BAD)/moved.txt 2> $(ECO_EXCEPT_BAD)/moved.err; then \
	    echo "eco-except-selftest: a moved $$pattern cell was listed, not refused"; exit 1; \
	  fi; \
	  if grep -q Traceback $(ECO_EXCEPT_BAD)/moved.err || ! grep -q "may not move or remove have moved or gone" $(ECO_EXCEPT_BAD)/moved.err \
	      || ! grep -qF -- " $$moved" $(ECO_EXCEPT_BAD)/moved.err; then \
	    echo "eco-except-selftest: the refusal for $$pattern does not name the moved cell $$moved:"; \
	    cat $(ECO_EXCEPT_BAD)/moved.err; exit 1; \
	  fi; \
	  echo "eco-except-selftest: moved $$moved refused by name"; \
	done
	@echo "eco-except-selftest: a moved macro, tap and clock buffer were each refused, by name"
	removed=$$(tests/cases/eco_except_removed.sh $(OUT)/final_mvcc_slice/final.def $(ECO_EXCEPT_BAD)/removed.def '^clkbuf_' 2>&1 \
	  | sed -n 's/^removed \([^ ]*\) .*/\1/p' | tr -d '\\') || exit 1; \
	test -n "$$removed" || { echo "eco-except-selftest: no clock buffer removed"; exit 1; }; \
	if python3 flow/common/eco_except.py $(OUT)/mvcc_slice/final.def $(ECO_EXCEPT_BAD)/removed.def \
	    --output $(ECO_EXCEPT_BAD)/removed.toml --record $(ECO_EXCEPT_BAD)/removed.txt 2> $(ECO_EXCEPT_BAD)/removed.err; then \
	  echo "eco-except-selftest: a removed clock buffer was listed, not refused"; exit 1; \
	fi; \
	if grep -q Traceback $(ECO_EXCEPT_BAD)/removed.err || ! grep -qF -- "removed clock tree cell $$removed" $(ECO_EXCEPT_BAD)/removed.err; then \
	  echo "eco-except-selftest: the refusal does not name the removed clock buffer $$removed:"; \
	  cat $(ECO_EXCEPT_BAD)/removed.err; exit 1; \
	fi
	@echo "eco-except-selftest: a removed clock buffer of the base was refused, by name"

# The base top's clock nets coloured by role (trunk, slice pins and their
# delays, slice-facing leaves, port leaves, gated branches, other leaves),
# whole and around the table and response ports, written into doc/img from
# the routed top and committed
CLOCK_PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(OUT)/mvcc_slice/mvcc_slice.lef
.PHONY: clock-picture
clock-picture: clock-roles
	echo 'source flow/mvcc_engine/clock_picture.tcl' > $(OUT)/clock_picture_run.tcl
	echo 'exit' >> $(OUT)/clock_picture_run.tcl
	PICTURE_LEFS="$(CLOCK_PICTURE_LEFS)" PICTURE_DEF=$(OUT)/mvcc_engine/final.def \
	  PICTURE_NETS=$(OUT)/own_checks2/clock_roles/SS.nets PICTURE_PNG=doc/img/mvcc_engine_clock.png \
	  PICTURE_RESOLUTION=0.25 PICTURE_AREA="300 240 406 400" PICTURE_CLOSE_RESOLUTION=0.08 \
	  PICTURE_CLOSE_PNG=doc/img/mvcc_engine_clock_close.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init $(OUT)/clock_picture_run.tcl > $(OUT)/clock_picture.log 2>&1
	@grep "^clock_picture:" $(OUT)/clock_picture.log
	magick doc/img/mvcc_engine_clock.png -resize 900x doc/img/mvcc_engine_clock.png
	magick doc/img/mvcc_engine_clock_close.png -resize 900x doc/img/mvcc_engine_clock_close.png

# Close-up of the top's M6 and M7 grid on the slices' centre line at the
# south slice's worst strap (y = 80.8 um), written into doc/img from the
# routed top and committed
.PHONY: grid-picture
grid-picture:
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(OUT)/mvcc_slice/mvcc_slice.lef" \
	  PICTURE_DEF=$(OUT)/mvcc_engine/final.def PICTURE_PNG=doc/img/mvcc_engine_grid_line.png \
	  PICTURE_AREA="195.5 78.5 199.5 83.5" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/mvcc_engine/grid_picture.tcl > $(OUT)/grid_picture.log 2>&1

# Pictures of each final level: the ECO's added cells in red and the base's
# moved cells in orange over the base's, written into doc/img from the
# layouts and committed. The slice's also marks in green each gcell edge
# that the patch's global route left over its capacity. The top's route
# stores no markers of its own, and its report holds the base's.
ECO_PICTURES = $(addprefix eco-picture-,$(LEVELS))
.PHONY: eco-pictures $(ECO_PICTURES)
$(ECO_PICTURES): eco-picture-%:
	$${PYTHON_EXE:-python3} flow/common/eco_picture.py $(OUT)/$*/final.def $(OUT)/final_$*/final.def \
	  doc/img/$*_final_eco.png --lef $(CELL_LEFS) $(RAM_LEFS) $(OUT)/final_mvcc_slice/mvcc_slice.lef \
	  $(if $(filter mvcc_slice,$*),--congestion $(OUT)/final_$*/reports/eco_congestion.rpt)

eco-pictures: $(ECO_PICTURES)

# Views for chip integration of each revision, built into build/handoff
.PHONY: handoff handoff-base handoff-final
handoff: handoff-base handoff-final

handoff-base: route-mvcc_engine
	$(MAKE) -f flow/handoff.mk handoff REVISION=base

handoff-final: route-final-mvcc_engine
	$(MAKE) -f flow/handoff.mk handoff REVISION=final

# ============================================================================
# Continuous integration
# ============================================================================

# Each step runs in a make of its own with its log in $(OUT)/ci_STEP.log,
# and a failed step stops no other. The steps run in three lanes side by
# side: the layouts in their order, two at a time where they do not depend
# on each other, the checks that read them one at a time, and the benches
# and proofs, which read no layout, two at a time and the longest first. A
# check is started with every layout target held (make -o), so that it
# reads the layouts as they stand and two steps never build the same stage.
# Steps that share a work folder follow one another. The layout tool takes
# six threads, each bench four and each check at most four.
CI_LAYOUT_JOBS ?= 2
CI_BENCH_JOBS  ?= 2
SIGNOFF_JOBS   ?= 4

CI_LAYOUTS = final-tree place-mvcc_slice route-mvcc_slice place-mvcc_engine route-mvcc_engine \
             route-final-mvcc_slice route-final-mvcc_engine
CI_HELD    = $(addprefix -o ,$(CI_LAYOUTS) views views-final)

CI_BENCH_STEPS = lock bench-final-mvcc_engine bench-mvcc_engine bench-final-mvcc_slice bench-mvcc_slice \
                 assert-mutants reset-x reset-x-selftest reset-x-final hint-mutant-proof hint-mutant-proof-selftest

CI_STEPS = lock bench-mvcc_slice bench-mvcc_engine reset-x reset-x-selftest \
           place-mvcc_slice early-mvcc_slice fpcheck-mvcc_slice fpcheck-selftest \
           route-mvcc_slice route-check-mvcc_slice route-check-selftest \
           scan-shift-mvcc_slice scan-shift-mvcc_slice-selftest \
           equiv-mvcc_slice equiv-mvcc_slice-selftest \
           place-mvcc_engine early-mvcc_engine fpcheck-mvcc_engine fpcheck-outline-selftest \
           route-mvcc_engine route-check-mvcc_engine equiv-mvcc_engine fold-selftest bumps-check bumps-check-selftest \
           clock-roles clock-roles-selftest \
           vt-share vt-share-selftest flat-timing flat-timing-selftest port-clocks port-clocks-selftest \
           scan-shift-mvcc_engine scan-shift-mvcc_engine-selftest \
           bench-final-mvcc_slice bench-final-mvcc_engine reset-x-final hint-mutant-proof hint-mutant-proof-selftest \
           assert-mutants route-final-mvcc_slice route-final-mvcc_engine \
           fpcheck-final-mvcc_slice fpcheck-final-mvcc_engine fpcheck-final-selftest \
           route-check-final-mvcc_slice route-check-final-mvcc_engine equiv-final-mvcc_slice equiv-final-mvcc_engine \
           flat-timing-final port-clocks-final vt-share-final scan-shift-final-mvcc_slice scan-shift-final-mvcc_engine \
           eco-except-check-mvcc_slice eco-except-check-mvcc_engine eco-except-selftest

CI_LAYOUT_STEPS = $(filter-out final-tree,$(CI_LAYOUTS))
CI_CHECK_STEPS  = $(filter-out $(CI_LAYOUTS) $(CI_BENCH_STEPS),$(CI_STEPS))

# The steps that each step waits for
ci_after_place-mvcc_slice                := final-tree
ci_after_route-mvcc_slice                := place-mvcc_slice
ci_after_place-mvcc_engine               := route-mvcc_slice
ci_after_route-mvcc_engine               := place-mvcc_engine
ci_after_route-final-mvcc_slice          := route-mvcc_slice
ci_after_route-final-mvcc_engine         := route-mvcc_engine route-final-mvcc_slice
ci_after_bench-final-mvcc_slice          := final-tree
ci_after_bench-final-mvcc_engine         := final-tree
ci_after_reset-x-selftest                := reset-x
ci_after_reset-x-final                   := final-tree
ci_after_hint-mutant-proof               := final-tree
ci_after_hint-mutant-proof-selftest      := hint-mutant-proof
ci_after_assert-mutants                  := final-tree
ci_after_early-mvcc_slice                := place-mvcc_slice
ci_after_fpcheck-mvcc_slice              := place-mvcc_slice
ci_after_fpcheck-selftest                := place-mvcc_slice
ci_after_route-check-mvcc_slice          := route-mvcc_slice
ci_after_route-check-selftest            := route-mvcc_slice
ci_after_scan-shift-mvcc_slice           := route-mvcc_slice
ci_after_scan-shift-mvcc_slice-selftest  := scan-shift-mvcc_slice
ci_after_equiv-mvcc_slice                := route-mvcc_slice
ci_after_equiv-mvcc_slice-selftest       := equiv-mvcc_slice
ci_after_early-mvcc_engine               := place-mvcc_engine
ci_after_fpcheck-mvcc_engine             := place-mvcc_engine
ci_after_fpcheck-outline-selftest        := place-mvcc_slice place-mvcc_engine
ci_after_route-check-mvcc_engine         := route-mvcc_engine
ci_after_equiv-mvcc_engine               := route-mvcc_engine
ci_after_bumps-check                     := route-mvcc_engine
ci_after_fold-selftest                   := equiv-mvcc_engine
ci_after_clock-roles                     := route-mvcc_slice route-mvcc_engine
ci_after_clock-roles-selftest            := clock-roles
ci_after_bumps-check-selftest            := bumps-check
ci_after_vt-share                        := route-mvcc_slice route-mvcc_engine
ci_after_vt-share-selftest               := vt-share
ci_after_flat-timing                     := route-mvcc_slice route-mvcc_engine
ci_after_flat-timing-selftest            := flat-timing
ci_after_port-clocks                     := flat-timing-selftest
ci_after_port-clocks-selftest            := port-clocks
ci_after_scan-shift-mvcc_engine          := route-mvcc_engine
ci_after_scan-shift-mvcc_engine-selftest := scan-shift-mvcc_engine
ci_after_fpcheck-final-mvcc_slice        := place-mvcc_slice route-final-mvcc_slice
ci_after_fpcheck-final-mvcc_engine       := place-mvcc_engine route-final-mvcc_engine
ci_after_fpcheck-final-selftest          := place-mvcc_slice route-final-mvcc_slice
ci_after_route-check-final-mvcc_slice    := route-final-mvcc_slice
ci_after_route-check-final-mvcc_engine   := route-final-mvcc_engine
ci_after_equiv-final-mvcc_slice          := route-final-mvcc_slice
ci_after_equiv-final-mvcc_engine         := route-final-mvcc_engine
ci_after_flat-timing-final               := route-final-mvcc_slice route-final-mvcc_engine
ci_after_port-clocks-final               := flat-timing-final
ci_after_vt-share-final                  := route-final-mvcc_slice route-final-mvcc_engine
ci_after_scan-shift-final-mvcc_slice     := route-final-mvcc_slice
ci_after_scan-shift-final-mvcc_engine    := route-final-mvcc_engine
ci_after_eco-except-check-mvcc_slice     := route-final-mvcc_slice
ci_after_eco-except-check-mvcc_engine    := route-final-mvcc_engine
ci_after_eco-except-selftest             := route-final-mvcc_slice

# A layout step holds the layouts that it waits for, a check holds them all
ci_held = $(if $(filter $(1),$(CI_LAYOUTS)),$(addprefix -o ,final-tree $(ci_after_$(1))),$(CI_HELD))

ci_done = $(addprefix $(OUT)/ci/,$(addsuffix .done,$(1)))
CI_DONE = $(call ci_done,final-tree $(CI_STEPS))
.PHONY: ci ci-layout-lane ci-check-lane ci-bench-lane

$(OUT)/ci/final-tree.done:
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 final-tree > $(OUT)/ci_final-tree.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result final-tree $$(( $$(date +%s) - start )) s" | tee $@

# The check lane waits for the layout lane's steps rather than running them
ifeq ($(CI_LANE),check)
CI_RUN = $(call ci_done,$(CI_CHECK_STEPS))
$(call ci_done,$(CI_LAYOUT_STEPS)):
	@for second in $$(seq 0 5 10800); do test -f $@ && exit 0; sleep 5; done; exit 1
else
CI_RUN = $(filter-out %/final-tree.done,$(CI_DONE))
endif

.SECONDEXPANSION:
$(CI_RUN): $(OUT)/ci/%.done: $$(call ci_done,$$(or $$(ci_after_$$*),final-tree))
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $(call ci_held,$*) $* > $(OUT)/ci_$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $* $$(( $$(date +%s) - start )) s" | tee $@; \
	if [ $$result = FAIL ]; then tail -n 30 $(OUT)/ci_$*.log; fi

ci-layout-lane: $(call ci_done,$(CI_LAYOUT_STEPS))
ci-check-lane: $(call ci_done,$(CI_CHECK_STEPS))
ci-bench-lane: $(call ci_done,$(CI_BENCH_STEPS))

ci:
	@rm -rf $(OUT)/ci
	@mkdir -p $(OUT)/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 $(OUT)/ci/final-tree.done; \
	$(MAKE) --no-print-directory -j$(CI_LAYOUT_JOBS) ci-layout-lane & \
	$(MAKE) --no-print-directory -j1 CI_LANE=check ci-check-lane & \
	$(MAKE) --no-print-directory -j$(CI_BENCH_JOBS) ci-bench-lane; \
	wait; \
	echo "=== steps in order, with their time"; \
	passed=0; failed=0; \
	for step in final-tree $(CI_STEPS); do \
	  line=$$(cat $(OUT)/ci/$$step.done 2>/dev/null || echo "FAIL $$step not run"); \
	  echo "$$line"; \
	  case "$$line" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	  grep -E "^SIGNOFF|^CHECK|^(cells|utilization|wns|tns) " $(OUT)/ci_$$step.log 2>/dev/null | tail -n 12 | sed 's/^/    /' || true; \
	done; \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

# Each level of each revision is routed from a clean build and signed off
# in turn; every run goes on after a failure, the verdicts are listed, and
# the own scripts follow. A failed own script or any verdict but SIGNOFF
# PASS fails the target.
SIGNOFF_RUNS = mvcc_slice mvcc_engine mvcc_slice_final mvcc_engine_final

signoff:
	rm -rf $(OUT)/mvcc_slice $(OUT)/mvcc_engine $(OUT)/final_mvcc_slice $(OUT)/final_mvcc_engine $(OUT)/final
	-$(MAKE) route-mvcc_slice
	-signoff run signoff/mvcc_slice.toml --out $(OUT)/signoff/mvcc_slice > $(OUT)/signoff_mvcc_slice.log 2>&1
	-$(MAKE) route-mvcc_engine
	-signoff run signoff/mvcc_engine.toml --out $(OUT)/signoff/mvcc_engine > $(OUT)/signoff_mvcc_engine.log 2>&1
	-$(MAKE) route-final-mvcc_slice
	-signoff run signoff/mvcc_slice_final.toml --out $(OUT)/signoff/mvcc_slice_final > $(OUT)/signoff_mvcc_slice_final.log 2>&1
	-$(MAKE) route-final-mvcc_engine
	-signoff run signoff/mvcc_engine_final.toml --out $(OUT)/signoff/mvcc_engine_final > $(OUT)/signoff_mvcc_engine_final.log 2>&1
	@for run in $(SIGNOFF_RUNS); do printf '%-20s %s\n' $$run "$$(tail -n 1 $(OUT)/signoff_$$run.log)"; done
	$(MAKE) -k $(OWN_SIGNOFF)
	@for run in $(SIGNOFF_RUNS); do tail -n 1 $(OUT)/signoff_$$run.log | grep -q '^SIGNOFF PASS' || exit 1; done

# The project's own scripts that sign-off needs beside the command
OWN_SIGNOFF = route-check-mvcc_slice route-check-mvcc_engine flat-timing port-clocks vt-share \
              scan-shift-mvcc_slice scan-shift-mvcc_engine reset-x equiv-mvcc_slice equiv-mvcc_engine \
              fpcheck-mvcc_slice fpcheck-mvcc_engine bumps-check ir-spread ir-spread-selftest \
              fold-selftest clock-roles clock-roles-selftest
OWN_SIGNOFF_FINAL = fpcheck-final-mvcc_slice fpcheck-final-mvcc_engine fpcheck-final-selftest \
                    route-check-final-mvcc_slice route-check-final-mvcc_engine flat-timing-final port-clocks-final \
                    vt-share-final scan-shift-final-mvcc_slice scan-shift-final-mvcc_engine reset-x-final \
                    equiv-final-mvcc_slice equiv-final-mvcc_engine ir-spread-final \
                    hint-mutant-proof hint-mutant-proof-selftest \
                    eco-except-check-mvcc_slice eco-except-check-mvcc_engine eco-except-selftest
OWN_SIGNOFF += $(OWN_SIGNOFF_FINAL)

clean:
	rm -rf $(OUT)/mvcc_slice $(OUT)/mvcc_engine $(OUT)/signoff*
