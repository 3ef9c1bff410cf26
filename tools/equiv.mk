# ----------------------------------------------------------------------------
# equiv.mk  Command lines of the equivalence reference and job
# ----------------------------------------------------------------------------

# $(call equivalence_reference,TOP,LIBS,DROPPED_PORTS,SOURCES,OUT,LOG): the
# RTL as one flat module of word cells, its findings beside it
equivalence_reference = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(2)) \
                        $(addprefix --remove-port ,$(3)) --findings $(basename $(5)).findings \
                        -o $(5) $(4) > $(6) 2>&1

# $(call equivalence_candidate,TOP,LIBS,THREADS,SOURCES,OUT,LOG): a plain
# netlist of a small unit to stand for its RTL, each register with its true
# value
equivalence_candidate = $(SYNTH_EXE) --top $(1) $(addprefix --lib ,$(2)) --threads $(3) --same-polarity \
                        -o $(5) $(4) > $(6) 2>&1

# $(call equivalence_job,JOB,TOP,LIBS,CLOCKS,HELD_LOW,NETLIST,THREADS,SECONDS):
# a job that proves NETLIST against in/ref.v, both named from the job's
# folder. Free registers under mode replace, and the reference's x values
# taken at any value. Several clocks turn the control rule off.
equivalence_comma := ,
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)
equivalence_list   = $(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(patsubst %,'%',$(1))))
equivalence_zeros  = $(subst @, ,$(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(patsubst %,%:@0,$(1)))))

equivalence_job = { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['$(6)', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(call equivalence_list,$(3))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call equivalence_list,$(4))]"; \
  $(if $(word 2,$(4)),echo "control_rule: off";) \
  $(if $(strip $(5)),echo "constants: {$(call equivalence_zeros,$(5))}";) \
  echo "threads: $(7)"; \
  echo "budget_wall_s: $(8)"; \
  echo "report_json: '$(basename $(notdir $(1))).json'"; \
  echo "log_file: '$(basename $(notdir $(1))).log'"; } > $(1)

# $(call equivalence_pair_job,JOB,TOP,LIBS,CLOCKS,OLD,NEW,THREADS,SECONDS): two
# netlists of one design compared register by register, with every compare
# point where they differ in the report (JOB's name with .json, the log
# with .log). All paths are real ones.
equivalence_pair_job = { \
  echo "input_paths: ['$(strip $(5))', '$(strip $(6))']"; \
  echo "verilog_design1_top: '$(strip $(2))'"; \
  echo "verilog_design2_top: '$(strip $(2))'"; \
  echo "liberty_files: [$(call equivalence_list,$(3))]"; \
  echo "registers: paired"; \
  echo "clock: [$(call equivalence_list,$(4))]"; \
  echo "threads: $(strip $(7))"; \
  echo "budget_wall_s: $(strip $(8))"; \
  echo "max_reported_differences: 1000000"; \
  echo "report_json: '$(basename $(strip $(1))).json'"; \
  echo "log_file: '$(basename $(strip $(1))).log'"; } > $(1)

# $(call equivalence_points,REPORT,OUT): the unequal points of a pair job as
# endpoint keys of the flow's ECO, one a line
equivalence_points = python3 $(TOOLS_DIR)/equiv_points.py $(1) > $(2)

# Exit code of a proof that found a difference
EQUIV_UNEQUAL_EXIT = 1

# $(call equivalence_verdict,LOG): the verdict and first difference of a run
equivalence_verdict = grep -hE "Verdict:|Found difference for" $(1) | sed 's/^.*\] \[eqcheck\] /equivalence: /'
