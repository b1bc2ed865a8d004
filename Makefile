# ==============================================================================
# Makefile
# Synthesis, layout, checks and sign-off of both levels
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LEVELS := fbc_part fbc_top

# A dry run (-n), a question (-q) or a touch (-t) still runs every recipe line
# that calls $(MAKE), and here those lines start layout, sign-off and check
# runs. Such a run of a goal whose recipe calls $(MAKE) is refused.
RECURSIVE_GOALS := signoff ci handoff own-checks eco1-own-checks eco2-own-checks eco3-own-checks \
  cg-own-checks cg-gate-sims eco1-gate-sims eco2-gate-sims eco3-gate-sims eco2-decap-table eco2-current-derate eco1-current-picture
DRY_FLAGS := $(findstring n,$(filter-out -%,$(firstword $(MAKEFLAGS))))$(findstring q,$(filter-out -%,$(firstword $(MAKEFLAGS))))$(findstring t,$(filter-out -%,$(firstword $(MAKEFLAGS))))
ifneq (,$(DRY_FLAGS))
ifneq (,$(filter $(RECURSIVE_GOALS),$(MAKECMDGOALS)))
$(error make -$(DRY_FLAGS) would still start the runs inside $(filter $(RECURSIVE_GOALS),$(MAKECMDGOALS)): run it without -n, -q or -t)
endif
endif

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include checks/power.mk

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

PART_FILES := $(call design_files,fbc_part)
TOP_FILES  := $(call design_files,fbc_top)

include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco3_checks.mk
include checks/activity.mk
include cg/cg.mk

SIGNOFF_RUN = signoff run -j $(THREADS)

# Whole sign-off runs. make signoff runs its configurations side by side on
# the machine's 15 cores. A top starts only when its partition's run has
# ended, because the top's LVS, DRC and level checks read that run's report:
# with a passing report the partition is a black box there, and without one
# the DRC deck works through all four partitions (2 h 53 min and processes of
# up to 7.5 GB in run 52, against 14 min and at most 1.33 GB in run 56, both
# on the ECO 2 top). With three runs side by side (runs 55 to 57), the largest
# process was 2.3 GB and the machine used at most 10.1 GB of its 47.
# In the release 1.3 run (runs 68 to 77: make signoff beside a second
# checkout's release runs) make signoff took 82 minutes, the largest process
# was 3.8 GB and the machine used at most 18.3 GB.
# With the ECO 3 configurations (runs 85 to 91, beside two release-mode
# runs) it took 90 minutes, the largest process was 3.6 GB and the machine
# used at most 30.1 GB.
SIGNOFF_THREADS ?= 8
SIGNOFF_WHOLE = signoff run -j $(SIGNOFF_THREADS)
SIGNOFF_SIDE_fbc_part      := 4
SIGNOFF_SIDE_fbc_top       := 3
SIGNOFF_SIDE_fbc_top_eco1  := 3
SIGNOFF_SIDE_fbc_part_eco2 := 5
SIGNOFF_SIDE_fbc_top_eco2  := 4
SIGNOFF_SIDE_fbc_part_eco3 := 5
SIGNOFF_SIDE_fbc_top_eco3  := 4
SIGNOFF_SIDE_fbc_part_cg   := 3
SIGNOFF_SIDE_fbc_top_cg    := 4

.PHONY: all synth lint bench early equiv layout-check cases ci signoff

all: synth

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: build/fbc_part/synth/fbc_part.v build/fbc_top/synth/fbc_top.v

lint:
	$(SYNTH_LINT) fbc_part $(PART_FILES)
	$(SYNTH_LINT) fbc_top $(TOP_FILES)

build/fbc_part/synth/fbc_part.v: $(PART_FILES) designs/fbc_part.json constraints/fbc_part.func.sdc tools/synth.tcl
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_part,$(@D),$(PART_FILES))
	cat $(@D)/units.rpt

build/fbc_top/synth/fbc_top.v: $(TOP_FILES) designs/fbc_top.json constraints/fbc_top.func.sdc tools/synth.tcl
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_top,$(@D),$(TOP_FILES))
	cat $(@D)/units.rpt

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Layout stages in the order the flow writes them, the last first
FLOW_STAGES := 7_final 6_eco 6_route 5_cts 4_place 3_pdn 2_floorplan

# The placed DEF where it is newer than the netlist, else the netlist
early_input = $(shell d=build/$(1)/4_place.def; v=build/$(1)/synth/$(1).v; \
  if [ -f $$d ] && [ $$d -nt $$v ]; then echo $$d; else echo $$v; fi)

# The last netlist that the flow wrote from the current synthesis, else that one
equiv_input = $(shell v=build/$(1)/synth/$(1).v; \
  for stage in $(FLOW_STAGES); do n=build/$(1)/$$stage.v; \
    if [ -f $$n ] && [ $$n -nt $$v ]; then v=$$n; break; fi; done; echo $$v)

# The top's bench tests every module, the partitions' included, so coverage
# and mutants run there.
BENCH_CHECKS_fbc_part := lock,design,bench
BENCH_CHECKS_fbc_top  := lock,design,bench,coverage,mutants

# $(call check_rules,LEVEL): bench, early and equivalence runs of one level
define check_rules
bench-$(1):
	$$(SIGNOFF_RUN) signoff/$(1).toml --only $$(BENCH_CHECKS_$(1)) --out build/signoff/$(1).bench

early-$(1): build/$(1)/synth/$(1).v
	$$(SIGNOFF_RUN) signoff/$(1).toml --early $$(call early_input,$(1)) --out build/signoff/$(1).early

equiv-$(1): build/$(1)/synth/$(1).v
	$$(EQUIV_RUN) $(1) $$(call equiv_input,$(1))

.PHONY: bench-$(1) early-$(1) equiv-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

bench:   $(addprefix bench-,$(LEVELS))
early:   $(addprefix early-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

# Router violations and negative slack of each level's routed layout fail,
# from the ECO stage's routing where it routed again,
# unless signoff/pending lists them as LEVEL-route-drc or LEVEL-route-slack.
layout-check:
	failed=0; \
	for level in $(LEVELS); do \
	  drc=build/$$level/reports/6_route_drc.rpt; \
	  for mode in func shift; do \
	    [ -s build/$$level/reports/6_eco_$$mode.drc.rpt ] && drc=build/$$level/reports/6_eco_$$mode.drc.rpt; \
	  done; \
	  timing=""; \
	  for report in 7_final 6_groute; do \
	    [ -f build/$$level/reports/$$report.timing.rpt ] && { timing=build/$$level/reports/$$report.timing.rpt; break; }; \
	  done; \
	  if [ ! -f $$drc ] || [ -z "$$timing" ]; then echo "layout-check: $$level has no routed layout"; failed=1; continue; fi; \
	  violations=$$(grep -c "^violation type:" $$drc || true); \
	  slack=$$(awk '/^worst slack (max|min)/ { v = $$4 + 0; if (!seen || v < worst) { worst = v; seen = 1 } } END { if (seen) print worst }' $$timing); \
	  echo "layout-check: $$level $$violations router violations, worst slack $$slack ns ($$timing)"; \
	  if [ -z "$$slack" ]; then echo "layout-check: $$timing holds no slack"; failed=1; fi; \
	  if [ "$$violations" -gt 0 ] && ! grep -q "^$$level-route-drc " signoff/pending; then failed=1; fi; \
	  if awk -v s="$$slack" 'BEGIN { exit !(s < 0) }' && ! grep -q "^$$level-route-slack " signoff/pending; then failed=1; fi; \
	done; \
	exit $$failed

cases:
	python3 model/gen_cases.py

# ------------------------------------------------------------------------------
# Simulations on the final netlists
# ------------------------------------------------------------------------------

# The top runs with its four partitions as the partition's netlist.
GATE_TOP  ?= build/fbc_top/7_final.v
GATE_PART ?= build/fbc_part/7_final.v
GATE_SEED ?= 1

GATE_SIMS = GATE_TOP=$(GATE_TOP) GATE_PART=$(GATE_PART) GATE_SEED=$(GATE_SEED) sh checks/gate_sims.sh

check-scan-final:
	$(GATE_SIMS) scan

check-mbist-final:
	$(GATE_SIMS) mbist

check-xcheck-final:
	$(GATE_SIMS) xcheck

gate-sims:
	$(GATE_SIMS) scan mbist xcheck

# Each check must fail on its own bad input, made from the same netlists.
gate-sims-test:
	failed=""; \
	for test in "scan_bypass $(GATE_PART)" "mbist_stuck_bit $(GATE_TOP) $(GATE_PART)" \
	            "xcheck_reset_cut $(GATE_TOP) $(GATE_PART)"; do \
	  set -- $$test; name=$$1; shift; \
	  sh tests/gate_sims/$$name.sh "$$@" || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "gate-sims-test: not caught:$$failed"; exit 1; fi; \
	echo "gate-sims-test: PASS"

.PHONY: check-scan-final check-mbist-final check-xcheck-final gate-sims gate-sims-test

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

# CI_FLOW and SIGNOFF_FLOW name the layout targets of both levels, and
# floorplan-check the placed design's check; flow/flow.mk gives all three.
CI_FLOW      ?=
SIGNOFF_FLOW ?=

# CI runs its steps in lanes side by side, each lane's steps in order, every
# run at its own pinned thread count. The bench lanes read only the RTL. The
# build lane makes every layout that the later lanes read; the check and
# proof lanes start when it ends, and if it failed they run one after another,
# so that no two lanes rebuild the same file. CI_PREP names the files that
# lanes of both kinds read, made before the lanes start. The ECO makefiles add
# their steps to the lanes.
CI_PREP         ?=
CI_BENCH_ECO    ?=
CI_BUILD_ECO    ?=
CI_CHECKS_ECO   ?=
CI_PROOFS_ECO   ?=
CI_PROOFS_ECO2  ?=
CI_BENCH_ECO3   ?=
CI_PROOFS_ECO3  ?=
CI_BENCH_CG     ?=
CI_PROOFS_CG    ?=

# Every step runs, so that one failure still shows the others' results. Each
# step's output goes to build/ci/LANE.STEP.log, its tail is printed if it
# fails, and each step's time is printed.
ci: tools-check
	rm -rf build/ci; mkdir -p build/ci; \
	if [ -z "$(CI_FLOW)" ]; then echo "ci: no layout targets in CI_FLOW"; echo flow >> build/ci/failed; fi; \
	start=$$(date +%s); \
	step() { local lane=$$1 s=$$(date +%s) log; shift; \
	  log=build/ci/$$lane.$$(echo "$$1" | cut -d' ' -f1 | tr '/' '_').log; \
	  if $(MAKE) -k $$1 > $$log 2>&1; then \
	    echo "ci: $$lane: $$1: passed in $$(( $$(date +%s) - s )) s"; \
	  else \
	    echo "ci: $$lane: $$1: FAILED in $$(( $$(date +%s) - s )) s, log $$log:"; tail -30 $$log; \
	    echo "$$1" >> build/ci/failed; \
	  fi; }; \
	lane() { local name=$$1 s; shift; for s in "$$@"; do if [ -n "$$s" ]; then step $$name "$$s"; fi; done; }; \
	if [ -n "$(CI_PREP)" ]; then lane prep "$(CI_PREP)"; fi; \
	lane bench_part bench-fbc_part & \
	lane bench_top bench-fbc_top & \
	lane bench_eco $(CI_BENCH_ECO) & \
	lane bench_eco3 $(CI_BENCH_ECO3) & \
	lane bench_cg $(CI_BENCH_CG) & \
	lane build synth "$(CI_FLOW)" $(CI_BUILD_ECO); \
	if [ -s build/ci/failed ]; then \
	  lane checks layout-check early floorplan-check $(CI_CHECKS_ECO); \
	  lane proofs equiv $(CI_PROOFS_ECO); \
	  lane proofs_eco2 $(CI_PROOFS_ECO2); \
	  lane proofs_eco3 $(CI_PROOFS_ECO3); \
	  lane proofs_cg $(CI_PROOFS_CG); \
	else \
	  lane checks layout-check early floorplan-check $(CI_CHECKS_ECO) & \
	  lane proofs equiv $(CI_PROOFS_ECO) & \
	  lane proofs_eco2 $(CI_PROOFS_ECO2) & \
	  lane proofs_eco3 $(CI_PROOFS_ECO3) & \
	  lane proofs_cg $(CI_PROOFS_CG) & \
	fi; \
	wait; \
	echo "ci: all lanes ended in $$(( $$(date +%s) - start )) s"; \
	if [ -s build/ci/failed ]; then echo "ci: failed: $$(tr '\n' ' ' < build/ci/failed)"; exit 1; fi; \
	echo "ci: passed"

# The released levels are rebuilt first, then each ECO on its released
# layout; the configurations are then signed off side by side, each top
# after its partition, the three sets of own checks follow side by side
# (logs in build/signoff), and then the final-netlist simulations and the
# ECO checks one at a time.
signoff:
	test -n "$(SIGNOFF_FLOW)" || { echo "signoff: no layout targets in SIGNOFF_FLOW"; exit 1; }
	test -n "$(ECO_FLOW)" || { echo "signoff: no ECO targets in ECO_FLOW"; exit 1; }
	rm -rf build/fbc_part build/fbc_top $(ECO_BUILDS)
	$(MAKE) synth
	$(MAKE) $(SIGNOFF_FLOW) fbc_part-handoff
	$(MAKE) $(ECO_FLOW)
	mkdir -p build/signoff
	test "$(ECO_CONFIGS)" = "fbc_top_eco1 fbc_part_eco2 fbc_top_eco2 fbc_part_eco3 fbc_top_eco3 fbc_part_cg fbc_top_cg" \
	  || { echo "signoff: the order below is written for fbc_top_eco1 fbc_part_eco2 fbc_top_eco2 fbc_part_eco3 fbc_top_eco3 fbc_part_cg fbc_top_cg"; exit 1; }
	failed=""; \
	run() { rm -f build/signoff/$$1.status; \
	  signoff run -j $$2 signoff/$$1.toml > build/signoff/$$1.log 2>&1; \
	  echo $$? > build/signoff/$$1.status; }; \
	run fbc_part $(SIGNOFF_SIDE_fbc_part) & part=$$!; \
	run fbc_part_eco2 $(SIGNOFF_SIDE_fbc_part_eco2) & part_eco2=$$!; \
	run fbc_part_eco3 $(SIGNOFF_SIDE_fbc_part_eco3) & part_eco3=$$!; \
	run fbc_part_cg $(SIGNOFF_SIDE_fbc_part_cg) & part_cg=$$!; \
	wait $$part; \
	run fbc_top $(SIGNOFF_SIDE_fbc_top) & \
	run fbc_top_eco1 $(SIGNOFF_SIDE_fbc_top_eco1) & \
	wait $$part_eco2; \
	run fbc_top_eco2 $(SIGNOFF_SIDE_fbc_top_eco2) & \
	wait $$part_eco3; \
	run fbc_top_eco3 $(SIGNOFF_SIDE_fbc_top_eco3) & \
	wait $$part_cg; \
	run fbc_top_cg $(SIGNOFF_SIDE_fbc_top_cg) & \
	wait; \
	for config in fbc_part fbc_top $(ECO_CONFIGS); do \
	  tail -1 build/signoff/$$config.log; \
	  [ "$$(cat build/signoff/$$config.status 2>/dev/null)" = 0 ] || failed="$$failed $$config"; \
	done; \
	for step in own-checks $(filter %-own-checks,$(ECO_CHECKS)); do \
	  rm -f build/signoff/$$step.status; \
	  { $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; \
	    echo $$? > build/signoff/$$step.status; } & \
	done; \
	wait; \
	for step in own-checks $(filter %-own-checks,$(ECO_CHECKS)); do \
	  echo "$$step: $$(tail -1 build/signoff/$$step.log)"; \
	  [ "$$(cat build/signoff/$$step.status 2>/dev/null)" = 0 ] || failed="$$failed $$step"; \
	done; \
	for step in gate-sims $(filter-out %-own-checks,$(ECO_CHECKS)); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
