# ----------------------------------------------------------------------------
# tools.mk  Command lines of the team's synthesis, layout and checks
# ----------------------------------------------------------------------------

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,LOG): the settings come from the SYNTH_* variables that
# the calling make file exports
synthesize = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(1) 2>&1

# $(call synthesis_summary,LOG): the cells, area and slack of a run
synthesis_summary = grep -h "FLOW-040" $(1)

# ============================================================================
# Place and route
# ============================================================================

# The flow's make file, run by the layout tool on the synthesized netlist
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           OPENROAD_EXE=$(PNR_EXE) \
           YOSYS_EXE=$(shell command -v yosys)

# $(call pnr_script,SCRIPT,LOG,THREADS): one layout session on a script
pnr_script = $(PNR_EXE) -no_init -no_splash -threads $(3) -exit $(1) > $(2) 2>&1

# Hold repair lifts an end that misses the margin to it, and keeps nothing
# in hand at an end that meets it
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# $(call route_overflow,LOG): true where the last global route in the log
# left overflow. An incremental route that changes nothing prints no
# overflow line, so the congestion report that the last route wrote counts
# too.
route_overflow = { awk '/^global_route/ {left = 0} /GRT-9010/ {left = 1} END {exit !left}' $(1) || \
  { report=$$(grep -o -- '-congestion_report_file [^ ]*' $(1) | tail -n 1 | cut -d ' ' -f 2); \
    test -n "$$report" && grep -q "violation type" "$$report"; }; }

# $(call route_summary,LOG): overflow and the tightest area of global routing
route_summary = { grep -h "GRT-9010" $(1) | tail -1; grep -h "GRT-9011" $(1) | tail -1; }

# ============================================================================
# Simulation
# ============================================================================

# Cell models in a file list run without their timing blocks
SIM_NETLIST_OPTIONS = +nospecify

# $(call simulate,FILELIST,TOP,SEED,LOG)
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# ============================================================================
# Equivalence
# ============================================================================

# $(call equivalence,JOB,LOG): a job file in the job's own folder
equivalence = $(EQUIV_EXE) --config $(1) > $(2) 2>&1

# ============================================================================
# ECO of the final drop
# ============================================================================

# The new cells' global placement leaves registers where the wires put them
# and changes no cell, and the routed repair of the ECO goes on with rounds
# for any gain while setup misses
PNR_ECO_PLACE_ARGS  = -skip_register_spreading -keep_resize_below_overflow 0
PNR_ECO_ROUTED_ARGS = -all_gains -more_rounds
