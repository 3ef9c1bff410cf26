# ----------------------------------------------------------------------------
# model.mk  Protocol model targets, checked with rumur
# ----------------------------------------------------------------------------

MODEL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 8
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

MODELS := mvcc_messages mvcc_pipeline

# The message model checks deadlock by its own invariant, since a core reset
# can fire in every state.
RUMUR_FLAGS_mvcc_messages := --deadlock-detection off
RUMUR_FLAGS_mvcc_pipeline :=

.PHONY: model model-mutants model-liveness model-deps model-clean \
        model-final model-final-mutants

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

model-deps:
	apt-get update && apt-get install -y rumur

$(MODEL_BUILD):
	mkdir -p $@

# ============================================================================
# Generate, compile and run
# ============================================================================

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, run make model-deps"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A pass needs exit 0 and the verifier's own closing line.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	$< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -A3 'error trace for' $(MODEL_BUILD)/$*.log; echo "model $*: FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model $*: no closing line in $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -1 | tee $@
	@test -s $@ || { echo "model $*: no state count in $(MODEL_BUILD)/$*.log"; exit 1; }
	@echo "model $*: passed"

# ============================================================================
# Mutants, each must fail with its own message
# ============================================================================

MUTANTS := dr1_two_back lost_write dr3_lookup dr4_at_w dr5_credits \
           stray_retract lane_order old_version ghost_rows credit_leak \
           link_stuck watermark_high

MUTANT_MODEL_dr1_two_back := mvcc_pipeline
MUTANT_EDIT_dr1_two_back  := s/^  FORWARD_TWO_BACK : true;/  FORWARD_TWO_BACK : false;/
MUTANT_MSG_dr1_two_back   := response differs from serial execution

MUTANT_MODEL_lost_write := mvcc_pipeline
MUTANT_EDIT_lost_write  := /rows\[addr.bucket\] := src_new.row;/d
MUTANT_MSG_lost_write   := rows equal serial execution once drained

MUTANT_MODEL_dr3_lookup := mvcc_messages
MUTANT_EDIT_dr3_lookup  := s/^  LOOKUP_BEFORE_BUFFER : true;/  LOOKUP_BEFORE_BUFFER : false;/
MUTANT_MSG_dr3_lookup   := writer state committed for a writer that did not commit

MUTANT_MODEL_dr4_at_w := mvcc_messages
MUTANT_EDIT_dr4_at_w  := s/^  SUPERSEDE_BELOW_W    : true;/  SUPERSEDE_BELOW_W    : false;/
MUTANT_MSG_dr4_at_w   := committed version freed without a newer committed version below W

MUTANT_MODEL_dr5_credits := mvcc_messages
MUTANT_EDIT_dr5_credits  := s/^  HOST_CLEARS_CREDITS  : true;/  HOST_CLEARS_CREDITS  : false;/
MUTANT_MSG_dr5_credits   := no credit overflow across a core reset

# Not a fault of the model: the host misuse that the specification leaves open
MUTANT_MODEL_stray_retract := mvcc_messages
MUTANT_EDIT_stray_retract  := s/^  STRAY_RETRACT        : false;/  STRAY_RETRACT        : true;/
MUTANT_MSG_stray_retract   := retract freed a version whose writer did not abort

MUTANT_MODEL_lane_order := mvcc_messages
MUTANT_EDIT_lane_order  := s/r := rsp_q\[l\].entry\[0\];/r := rsp_q[l].entry[rsp_q[l].count - 1];/
MUTANT_MSG_lane_order   := response out of lane order

MUTANT_MODEL_old_version := mvcc_messages
MUTANT_EDIT_old_version  := s/elsif rows\[w\].wts > rows\[pick\].wts then/elsif rows[w].wts < rows[pick].wts then/
MUTANT_MSG_old_version   := read returned an older version than the visible one

MUTANT_MODEL_ghost_rows := mvcc_messages
MUTANT_EDIT_ghost_rows  := /version\[req.key\]\[req.ts\] := G_LIVE;/d
MUTANT_MSG_ghost_rows   := serial versions match the rows

MUTANT_MODEL_credit_leak := mvcc_messages
MUTANT_EDIT_credit_leak  := /^  host_credit\[l\] := host_credit\[l\] + 1;/d
MUTANT_MSG_credit_leak   := lane credits balance

MUTANT_MODEL_link_stuck := mvcc_messages
MUTANT_EDIT_link_stuck  := s/return !link_up & down_seen;/return false;/
MUTANT_MSG_link_stuck   := no deadlock short of a core reset

MUTANT_MODEL_watermark_high := mvcc_messages
MUTANT_EDIT_watermark_high  := s/host_wm := WmBound();/host_wm := TS_MAX;/
MUTANT_MSG_watermark_high   := watermark below every active transaction

model-mutants: $(MUTANTS:%=$(MODEL_BUILD)/mutant_%.killed)

$(MODEL_BUILD)/mutant_%.killed: $(MODEL_SRC)/*.m | $(MODEL_BUILD)
	@rm -f $@
	sed -e '$(MUTANT_EDIT_$*)' $(MODEL_SRC)/$(MUTANT_MODEL_$*).m > $(MODEL_BUILD)/mutant_$*.m
	@! cmp -s $(MODEL_BUILD)/mutant_$*.m $(MODEL_SRC)/$(MUTANT_MODEL_$*).m || { echo "mutant $*: edit did not apply"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$(MUTANT_MODEL_$*)) --output $(MODEL_BUILD)/mutant_$*.c $(MODEL_BUILD)/mutant_$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/mutant_$*.verifier $(MODEL_BUILD)/mutant_$*.c -lpthread
	@if $(MODEL_BUILD)/mutant_$*.verifier > $(MODEL_BUILD)/mutant_$*.log 2>&1; then \
	  echo "mutant $*: SURVIVED"; exit 1; fi
	@grep -q '$(MUTANT_MSG_$*)' $(MODEL_BUILD)/mutant_$*.log || { echo "mutant $*: failed without the expected message"; exit 1; }
	@echo "$(MUTANT_MSG_$*)" | tee $@
	@echo "mutant $*: killed"

# Reachability of the epoch end from every state, a long run kept apart
model-liveness: | $(MODEL_BUILD)
	cp $(MODEL_SRC)/mvcc_messages.m $(MODEL_BUILD)/liveness_messages.m
	printf '\nliveness "epoch end reachable"\n  EpochDone();\n' >> $(MODEL_BUILD)/liveness_messages.m
	$(RUMUR) --threads $(MODEL_THREADS) $(RUMUR_FLAGS_mvcc_messages) --output $(MODEL_BUILD)/liveness_messages.c $(MODEL_BUILD)/liveness_messages.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/liveness_messages.verifier $(MODEL_BUILD)/liveness_messages.c -lpthread
	$(MODEL_BUILD)/liveness_messages.verifier > $(MODEL_BUILD)/liveness_messages.log 2>&1 || { tail -20 $(MODEL_BUILD)/liveness_messages.log; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/liveness_messages.log
	@grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/liveness_messages.log | tail -1

# ============================================================================
# Final drop, the slice pipeline with the reclaim sweep
# ============================================================================

FINAL_MODEL   := mvcc_sweep
FINAL_CONFIGS := final_pointer final_free final_ways final_floor final_reclaim

# Pointer and hint slots, two buckets of two ways, one core reset
FINAL_EDIT_final_pointer := -e ''

# Sweep slots of any bucket and tag
FINAL_EDIT_final_free := -e 's/^  FREE_SWEEP : false;/  FREE_SWEEP : true;/' \
                         -e 's/^  RESETS  : 1;/  RESETS  : 0;/' \
                         -e 's/^  HOLDS : true;/  HOLDS : false;/'

# Pointer and hint slots, one bucket of three ways
FINAL_EDIT_final_ways := -e 's/^  WAYS    : 2;/  WAYS    : 3;/' \
                         -e 's/^  BUCKETS : 2;/  BUCKETS : 1;/' \
                         -e 's/^  OPS     : 3;/  OPS     : 4;/' \
                         -e 's/^  RESETS  : 1;/  RESETS  : 0;/' \
                         -e 's/^  HOLDS : true;/  HOLDS : false;/'

# One free sweep slot that can free two versions
FINAL_EDIT_final_floor := $(FINAL_EDIT_final_ways) \
                          -e 's/^  FREE_SWEEP : false;/  FREE_SWEEP : true;/' \
                          -e 's/^  SWEEPS : 2;/  SWEEPS : 1;/'

# Host supersede and evict reclaims racing the sweep
FINAL_EDIT_final_reclaim := -e 's/^  BUCKETS : 2;/  BUCKETS : 1;/' \
                            -e 's/^  HOST_RECLAIMS : false;/  HOST_RECLAIMS : true;/' \
                            -e 's/^  RESETS  : 1;/  RESETS  : 0;/' \
                            -e 's/^  HOLDS : true;/  HOLDS : false;/'

model-final: $(FINAL_CONFIGS:%=$(MODEL_BUILD)/%.pass)

$(FINAL_CONFIGS:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: $(MODEL_SRC)/$(FINAL_MODEL).m | $(MODEL_BUILD)
	sed $(FINAL_EDIT_$*) $< > $@

$(FINAL_CONFIGS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, run make model-deps"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# Each mutant runs on a configuration and must fail with its own message
FINAL_MUTANTS := limit_gate limit_gate_free decision_early frees_kept \
                 floor_kept limit_at_w sweep_source anchor_ignored commit_in_flight

FINAL_MUTANT_CONFIG_limit_gate := final_ways
FINAL_MUTANT_EDIT_limit_gate   := s/^  LIMIT_GATE : true;/  LIMIT_GATE : false;/
FINAL_MUTANT_MSG_limit_gate    := round left a version eligible under its limit

FINAL_MUTANT_CONFIG_limit_gate_free := final_free
FINAL_MUTANT_EDIT_limit_gate_free   := s/^  LIMIT_GATE : true;/  LIMIT_GATE : false;/
FINAL_MUTANT_MSG_limit_gate_free    := sweep freed a version

FINAL_MUTANT_CONFIG_decision_early := final_pointer
FINAL_MUTANT_EDIT_decision_early   := s/^  DECISION_EARLY : false;/  DECISION_EARLY : true;/
FINAL_MUTANT_MSG_decision_early    := request at the head delayed by a sweep slot

FINAL_MUTANT_CONFIG_frees_kept := final_ways
FINAL_MUTANT_EDIT_frees_kept   := s/ & w != k then/ then/
FINAL_MUTANT_MSG_frees_kept    := sweep freed a version without a newer committed version below W

FINAL_MUTANT_CONFIG_floor_kept := final_floor
FINAL_MUTANT_EDIT_floor_kept   := s/raise := r\[newest\].rts;/raise := r[k].rts;/
FINAL_MUTANT_MSG_floor_kept    := floor raise differs from the largest freed rts

FINAL_MUTANT_CONFIG_limit_at_w := final_ways
FINAL_MUTANT_EDIT_limit_at_w   := s/^  return w - 1;/  return w;/
FINAL_MUTANT_MSG_limit_at_w    := sweep freed a version

FINAL_MUTANT_CONFIG_sweep_source := final_pointer
FINAL_MUTANT_EDIT_sweep_source   := s/sel_new := op_u.valid & op_u.bucket = op_r.bucket;/sel_new := op_u.valid \& op_u.op != OP_SWEEP \& op_u.bucket = op_r.bucket;/
FINAL_MUTANT_MSG_sweep_source    := differs from serial execution

FINAL_MUTANT_CONFIG_anchor_ignored := final_ways
FINAL_MUTANT_EDIT_anchor_ignored   := s/elsif w > o.anchor & /elsif w >= 0 \& /
FINAL_MUTANT_MSG_anchor_ignored    := visit longer than one probe and one slot a way

FINAL_MUTANT_CONFIG_commit_in_flight := final_pointer
FINAL_MUTANT_EDIT_commit_in_flight   := s/issue_cycle \& !InFlight(ts) \& tx\[ts\] = TX_ACTIVE/issue_cycle \& tx[ts] = TX_ACTIVE/
FINAL_MUTANT_MSG_commit_in_flight    := eligible under

model-final-mutants: $(FINAL_MUTANTS:%=$(MODEL_BUILD)/final_mutant_%.killed)

$(MODEL_BUILD)/final_mutant_%.killed: $(MODEL_SRC)/$(FINAL_MODEL).m | $(MODEL_BUILD)
	@rm -f $@
	sed $(FINAL_EDIT_$(FINAL_MUTANT_CONFIG_$*)) $< > $(MODEL_BUILD)/final_mutant_$*.base.m
	sed -e '$(FINAL_MUTANT_EDIT_$*)' $(MODEL_BUILD)/final_mutant_$*.base.m > $(MODEL_BUILD)/final_mutant_$*.m
	@! cmp -s $(MODEL_BUILD)/final_mutant_$*.m $(MODEL_BUILD)/final_mutant_$*.base.m || { echo "mutant $*: edit did not apply"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/final_mutant_$*.c $(MODEL_BUILD)/final_mutant_$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/final_mutant_$*.verifier $(MODEL_BUILD)/final_mutant_$*.c -lpthread
	@if $(MODEL_BUILD)/final_mutant_$*.verifier > $(MODEL_BUILD)/final_mutant_$*.log 2>&1; then \
	  echo "mutant $*: SURVIVED"; exit 1; fi
	@grep -q '$(FINAL_MUTANT_MSG_$*)' $(MODEL_BUILD)/final_mutant_$*.log || { echo "mutant $*: failed without the expected message"; exit 1; }
	@echo "$(FINAL_MUTANT_MSG_$*)" | tee $@
	@echo "mutant $*: killed"

model-clean:
	rm -rf $(MODEL_BUILD)
