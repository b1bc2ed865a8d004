# ==============================================================================
# activity.mk
# Register and SRAM activity of release 1.4 in the workload run
# ==============================================================================

ACTIVITY_DIR     ?= build/activity
ACTIVITY_THREADS ?= 2

$(ACTIVITY_DIR)/%: private THREADS = $(ACTIVITY_THREADS)

# The sign-off bench takes its seed from the simulator, and drew 469840 in
# every sign-off run of release 1.4. It is given here so that both benches
# play exactly that stimulus.
ACTIVITY_SEED ?= 469840
ACTIVITY_RUN   = +test=workload +cases=$(ECO3_SRC)/tests/cases +seed=$(ACTIVITY_SEED)

# Design and bench sources of each level's bench, as its design file lists them
activity_bench = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join(d["files"] + d["bench"]["files"]))')

ACTIVITY_PART_BENCH := $(call activity_bench,eco/eco3/design_part.json)
ACTIVITY_TOP_BENCH  := $(call activity_bench,eco/eco3/design_top.json)

# Phases of the SRAM counts, in each level's scope. A partition is in setup
# until its active set is loaded, the top until the timer runs (state 2).
ACTIVITY_PHASES_fbc_part := --phase 'setup=!loaded[active]' \
  --phase 'DL=loaded[active] && !bank_dir[active]' --phase 'UL=loaded[active] && bank_dir[active]'
ACTIVITY_PHASES_fbc_top  := --phase "setup=u_timer.state != 2'd2" \
  --phase "DL=u_timer.state == 2'd2 && !u_timer.slot_dir" --phase "UL=u_timer.state == 2'd2 && u_timer.slot_dir"

ACTIVITY_CLOCKS_fbc_part := --clock clk
ACTIVITY_CLOCKS_fbc_top  := --clock core_clk --clock reg_clk

ACTIVITY_FILES_fbc_part := $(ECO3_PART_FILES)
ACTIVITY_FILES_fbc_top  := $(ECO3_TOP_FILES)

# ------------------------------------------------------------------------------
# Enables and probes of each level
# ------------------------------------------------------------------------------

$(ACTIVITY_DIR)/%.probe.sv: $(ECO3_SRC)/stamp tools/activity_elab.tcl \
                            checks/activity/elaborated.py checks/activity/enables.py
	mkdir -p $(@D)
	THREADS=$(THREADS) $(SYNTH) tools/activity_elab.tcl $* $(@D)/$*.elab.v $(ACTIVITY_FILES_$*) \
	  > $(@D)/$*.elab.log 2>&1 || { tail -20 $(@D)/$*.elab.log; exit 1; }
	python3 checks/activity/enables.py --level $* --elaborated $(@D)/$*.elab.v \
	  $(ACTIVITY_CLOCKS_$*) $(ACTIVITY_PHASES_$*) --probe $@ --groups $(@D)/$*.groups.json

# ------------------------------------------------------------------------------
# Workload runs
# ------------------------------------------------------------------------------

# $(call activity_sim,NAME,SOURCES): one run with its probes, counts and wall time
define activity_sim
printf '%s\n' $(2) $(KIT_MODELS) > $(ACTIVITY_DIR)/$(1).f
rm -f $(ACTIVITY_DIR)/$(1).counts
start=$$(date +%s.%N); \
$(subst %TOP%,fbc_tb,$(subst %FILES%,$(ACTIVITY_DIR)/$(1).f,$(SIM_CHECK))) $(ACTIVITY_RUN) \
  +activity_out=$(ACTIVITY_DIR)/$(1).counts > $(ACTIVITY_DIR)/$(1).log 2>&1 \
  || { tail -20 $(ACTIVITY_DIR)/$(1).log; exit 1; }; \
awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f\n", end - start }' > $(ACTIVITY_DIR)/$(1).seconds
grep -E "^(run workload|BENCH)" $(ACTIVITY_DIR)/$(1).log
endef

$(ACTIVITY_DIR)/part.counts: $(ACTIVITY_DIR)/fbc_part.probe.sv
	$(call activity_sim,part,$(ACTIVITY_PART_BENCH) $<)

$(ACTIVITY_DIR)/top.counts: $(ACTIVITY_DIR)/fbc_part.probe.sv $(ACTIVITY_DIR)/fbc_top.probe.sv
	$(call activity_sim,top,$(ACTIVITY_TOP_BENCH) $^)

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# Register bits are counted against the release synthesis and the final
# netlists of ECO 3.
$(ACTIVITY_DIR)/activity.rst: checks/activity/report.py $(ACTIVITY_DIR)/part.counts $(ACTIVITY_DIR)/top.counts \
                              $(ECO3_DIR)/part/synth/fbc_part.v $(ECO3_DIR)/top/synth/fbc_top.v \
                              $(ECO3_PART)/7_final.odb $(ECO3_TOP)/7_final.odb
	python3 $< --out $@ \
	  --part-groups $(ACTIVITY_DIR)/fbc_part.groups.json --top-groups $(ACTIVITY_DIR)/fbc_top.groups.json \
	  --part-record $(ECO3_DIR)/part/synth/registers.tsv --top-record $(ECO3_DIR)/top/synth/registers.tsv \
	  --part-units $(ECO3_DIR)/part/synth/units.rpt --top-units $(ECO3_DIR)/top/synth/units.rpt \
	  --part-netlist $(ECO3_DIR)/part/synth/fbc_part.v --top-netlist $(ECO3_DIR)/top/synth/fbc_top.v \
	  --part-final $(ECO3_PART)/7_final.v --top-final $(ECO3_TOP)/7_final.v \
	  --part-log $(ACTIVITY_DIR)/part.log --top-log $(ACTIVITY_DIR)/top.log \
	  --part-counts $(ACTIVITY_DIR)/part.counts --top-counts $(ACTIVITY_DIR)/top.counts \
	  --part-seconds $(ACTIVITY_DIR)/part.seconds --top-seconds $(ACTIVITY_DIR)/top.seconds

power-activity: $(ACTIVITY_DIR)/activity.rst

.PHONY: power-activity
