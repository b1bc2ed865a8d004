# ==============================================================================
# eco3.mk
# ECO 3: STATUS.ERR_SAT of the partition and REVISION 2 of the top, made
# by rewiring the spare cells of ECO 2
# ==============================================================================

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The sources of release 1.3 are those of ECO 1 (build/eco1/src). ECO 3's
# copy under build/eco3/src takes its patches on top of them, and its cases
# are generated again by the patched model.
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(wildcard $(addprefix eco/eco3/,rtl.patch model.patch bench.patch))
ECO3_CASES := $(shell find eco/eco3/cases -type f 2>/dev/null)

ECO3_PART_FILES := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(PART_FILES))
ECO3_TOP_FILES  := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(TOP_FILES))

$(ECO3_SRC)/stamp: $(ECO1_SRC)/stamp $(ECO3_PATCHES) $(ECO3_CASES)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)/tests
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO3_SRC)/
	cp -r $(ECO1_SRC)/tests/cases $(ECO3_SRC)/tests/
	for patch in $(ECO3_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO3_SRC)/model/gen_cases.py > $(ECO3_DIR)/gen_cases.log 2>&1 \
	  || { tail -20 $(ECO3_DIR)/gen_cases.log; exit 1; }
	cd eco/eco3/cases 2>/dev/null && for name in *; do \
	  [ -e "$$name" ] || continue; \
	  diff -r $$name ../../../$(ECO3_SRC)/tests/cases/$$name \
	    || { echo "eco3-sources: eco/eco3/cases/$$name differs from the patched model's"; exit 1; }; \
	done; true
	touch $@

eco3-sources: $(ECO3_SRC)/stamp

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the ECO's netlists
# ------------------------------------------------------------------------------

$(ECO3_DIR)/part/synth/fbc_part.v: $(ECO3_SRC)/stamp designs/fbc_part.json constraints/fbc_part.func.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_part,$(@D),$(ECO3_PART_FILES))
	cat $(@D)/units.rpt

$(ECO3_DIR)/top/synth/fbc_top.v: $(ECO3_SRC)/stamp designs/fbc_top.json constraints/fbc_top.func.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_top,$(@D),$(ECO3_TOP_FILES))
	cat $(@D)/units.rpt

eco3-synth: $(ECO3_DIR)/part/synth/fbc_part.v $(ECO3_DIR)/top/synth/fbc_top.v

.PHONY: eco3-sources eco3-synth

# ------------------------------------------------------------------------------
# Layouts: the ECO 2 databases rewired, the changed nets routed
# ------------------------------------------------------------------------------

# Each level's fix runs in five stages on its ECO 2 database: the plan's
# connections (6_rewire), a copy with every other net held as fixed shapes
# (6_held), the changed nets routed in that copy on the fix's layers
# (6_held_routed), their wiring spliced into the rewired DEF (6_eco3), and
# the final database with its GDS and extraction (7_final). No cell is
# added, removed, moved or resized.
ECO3_PART := build/fbc_part_eco3
ECO3_TOP  := build/fbc_top_eco3

# The fix's routing layers at each level, the fewest that routed clean
ECO3_LAYERS_fbc_part := Metal1-Metal3
ECO3_LAYERS_fbc_top  := Metal1-Metal3

ECO3_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

$(ECO3_PART)/%: private THREADS = $(FLOW_THREADS_fbc_part)
$(ECO3_TOP)/%:  private THREADS = $(FLOW_THREADS_fbc_top)

ECO3_TOP_VARS := PART_VIEW_DIR=$(ECO3_PART)/views PART_BUILD_DIR=$(ECO3_PART)

# $(call eco3_run,DIR,LEVEL,SCRIPT,LOG,VARIABLES): one ECO 3 stage, its log kept
define eco3_run
	@mkdir -p $(1)/logs $(1)/reports
	FLOW_LEVEL=$(2) FLOW_BUILD_DIR=$(1) $(5) $(PNR_RUN) $(3) > $(1)/logs/$(4).log 2>&1 \
	  || { tail -40 $(1)/logs/$(4).log; exit 1; }
	@grep "^eco3:\|Violations left\|violations are left" $(1)/logs/$(4).log || true
endef

# $(call eco3_level,LEVEL,DIR,START,VARIABLES): the stages of one level
define eco3_level
$(2)/6_rewire.odb: flow/common/eco3_rewire.tcl eco/eco3/fix_$(1).tsv $(3)/7_final.odb
	$$(call eco3_run,$(2),$(1),$$<,6_rewire,$(4) ECO3_START=$(3)/7_final.odb ECO3_PLAN=eco/eco3/fix_$(1).tsv)

$(2)/6_held.def: flow/common/eco3_def.py $(2)/6_rewire.odb
	python3 $$< hold --def $(2)/6_rewire.def --nets $(2)/eco3_nets.txt --tech-lef $(ECO3_TECH_LEF) --out $$@

$(2)/6_held_routed.def: flow/common/eco3_route.tcl $(2)/6_held.def
	$$(call eco3_run,$(2),$(1),$$<,6_held_route,$(4) ECO3_LAYERS=$(ECO3_LAYERS_$(1)))

$(2)/6_eco3.def: flow/common/eco3_def.py $(2)/6_held_routed.def
	python3 $$< splice --def $(2)/6_rewire.def --routed $(2)/6_held_routed.def --nets $(2)/eco3_nets.txt --out $$@ \
	  --tcl $(2)/6_eco3_wires.tcl

# The final DEF must carry exactly the spliced wiring.
$(2)/7_final.odb: flow/common/eco3_finish.tcl flow/common/corner_rc.tcl $(2)/6_eco3.def
	$$(call eco3_run,$(2),$(1),$$<,7_final,$(4))
	sed -n '/^NETS /,/^END NETS/p' $(2)/7_final.def | cmp - <(sed -n '/^NETS /,/^END NETS/p' $(2)/6_eco3.def) \
	  || { echo "eco3: the final DEF's nets differ from the spliced DEF's"; rm -f $$@; exit 1; }

$(2)/7_final.gds: flow/common/stream_gds.py $(2)/7_final.odb
	$$(STREAM_RUN) $$< $(2)/7_final.stream.json > $(2)/logs/7_final_gds.log 2>&1 \
	  || { tail -20 $(2)/logs/7_final_gds.log; exit 1; }
	@cat $(2)/logs/7_final_gds.log

$(2)/scan_chains.txt: flow/common/eco3_chains.py eco/eco3/fix_$(1).tsv $(3)/7_final.odb
	python3 $$< eco/eco3/fix_$(1).tsv $(3)/scan_chains.txt $$@
endef

$(eval $(call eco3_level,fbc_part,$(ECO3_PART),$(ECO2_PART),))
$(eval $(call eco3_level,fbc_top,$(ECO3_TOP),$(ECO2_TOP),$(ECO3_TOP_VARS) ECO3_PART_GDS=$(ECO3_PART)/7_final.gds))

# ------------------------------------------------------------------------------
# Partition views, one corner a session
# ------------------------------------------------------------------------------

$(ECO3_PART)/views/fbc_part_%.lib: flow/fbc_part/views.tcl flow/common/corner_rc.tcl $(ECO3_PART)/7_final.odb
	@mkdir -p $(ECO3_PART)/logs
	FLOW_LEVEL=fbc_part FLOW_BUILD_DIR=$(ECO3_PART) VIEW_CORNER=$* VIEW_STAGE=7_final \
	  $(PNR_RUN) $< > $(ECO3_PART)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(ECO3_PART)/logs/views_$*.log; exit 1; }

$(ECO3_PART)/views/fbc_part.lef: $(ECO3_PART)/views/fbc_part_slow.lib

ECO3_PART_VIEWS := $(ECO3_PART)/views/fbc_part.lef \
  $(foreach corner,$(PART_VIEW_CORNERS),$(ECO3_PART)/views/fbc_part_$(corner).lib)

$(ECO3_PART)/views/fbc_part.%.sdc: flow/fbc_top/views.tcl constraints/fbc_part.%.sdc $(ECO3_PART_VIEWS)
	@mkdir -p $(ECO3_PART)/logs
	FLOW_LEVEL=fbc_part FLOW_BUILD_DIR=$(ECO3_PART) VIEW_KIND=sdc VIEW_MODE=$* \
	  $(PNR_RUN) $< > $(ECO3_PART)/logs/views_$*_sdc.log 2>&1 \
	  || { tail -40 $(ECO3_PART)/logs/views_$*_sdc.log; exit 1; }
	@grep "^views:" $(ECO3_PART)/logs/views_$*_sdc.log

# The abstract must stay the released one: the top keeps its place for it.
eco3-part-abstract: $(ECO3_PART)/views/fbc_part.lef build/fbc_part/views/fbc_part.lef
	cmp $^ && echo "eco3: the partition's abstract equals the release's"

fbc_part-eco3: $(ECO3_PART)/7_final.odb $(ECO3_PART)/7_final.gds $(ECO3_PART_VIEWS) $(ECO3_PART)/scan_chains.txt

# The top's stages read the ECO 3 partition's views, and its GDS merges the
# ECO 3 partition.
$(ECO3_TOP)/6_rewire.odb: $(ECO3_PART_VIEWS)
$(ECO3_TOP)/7_final.odb: $(ECO3_PART)/7_final.gds

fbc_top-eco3: $(ECO3_TOP)/7_final.odb $(ECO3_TOP)/7_final.gds $(ECO3_TOP)/scan_chains.txt

.PHONY: fbc_part-eco3 fbc_top-eco3 eco3-part-abstract

# ------------------------------------------------------------------------------
# Top views, one corner or mode a session
# ------------------------------------------------------------------------------

ECO3_VIEW_RUN = @mkdir -p $(ECO3_TOP)/logs $(ECO3_TOP)/views; \
  FLOW_LEVEL=fbc_top FLOW_BUILD_DIR=$(ECO3_TOP) $(ECO3_TOP_VARS)

$(ECO3_TOP)/views/fbc_top_%.lib: flow/fbc_top/views.tcl flow/common/corner_rc.tcl constraints/fbc_top.func.sdc \
                                 $(ECO3_TOP)/7_final.odb $(ECO3_PART)/7_final.odb $(ECO3_PART)/views/fbc_part_%.lib
	$(ECO3_VIEW_RUN) VIEW_KIND=model VIEW_CORNER=$* $(PNR_RUN) $< > $(ECO3_TOP)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(ECO3_TOP)/logs/views_$*.log; exit 1; }
	@grep "^views:" $(ECO3_TOP)/logs/views_$*.log

$(ECO3_TOP)/views/fbc_top_%.spef: $(ECO3_TOP)/views/fbc_top_%.lib ;

$(ECO3_TOP)/views/fbc_top.lef: flow/fbc_top/views.tcl $(ECO3_TOP)/7_final.odb
	$(ECO3_VIEW_RUN) VIEW_KIND=abstract $(PNR_RUN) $< > $(ECO3_TOP)/logs/views_abstract.log 2>&1 \
	  || { tail -40 $(ECO3_TOP)/logs/views_abstract.log; exit 1; }
	@grep "^views:" $(ECO3_TOP)/logs/views_abstract.log

$(ECO3_TOP)/views/fbc_top.%.sdc: flow/fbc_top/views.tcl constraints/fbc_top.%.sdc $(ECO3_PART_VIEWS) \
                                 $(foreach corner,$(VIEW_CORNERS),$(ECO3_TOP)/views/fbc_top_$(corner).lib)
	$(ECO3_VIEW_RUN) VIEW_KIND=sdc VIEW_MODE=$* $(PNR_RUN) $< > $(ECO3_TOP)/logs/views_$*_sdc.log 2>&1 \
	  || { tail -40 $(ECO3_TOP)/logs/views_$*_sdc.log; exit 1; }
	@grep "^views:" $(ECO3_TOP)/logs/views_$*_sdc.log

# ------------------------------------------------------------------------------
# Hand-off sets of release 1.4
# ------------------------------------------------------------------------------

# $(call eco3_handoff,LEVEL,DIR,TITLE): one level's set from its ECO 3 folder
define eco3_handoff
handoff-$(1)_eco3: $(2)/7_final.gds $(2)/7_final.v $(2)/views/$(1).lef \
                   $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(2)/views/$(1).$(mode).sdc)
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	{ echo "$(3) hand-off views, release 1.4 (ECO 3)"; \
	  echo; \
	  echo "Commit:  $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD || echo ', with changes')"; \
	  echo "Run:     $(HANDOFF_RUN), make handoff on $$$$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Layout:  $(2)/7_final.odb of $$$$(date -u -r $(2)/7_final.odb '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  printf '%-22s %-9s %-12s %s\n' File View Corner/mode Source; \
	} > $(HANDOFF_DIR)/$(1)/MANIFEST
	$$(call handoff_file,$(1),$(1).gds,layout,-,$(2)/7_final.gds)
	$$(call handoff_file,$(1),$(1).lef,abstract,-,$(2)/views/$(1).lef)
	$$(call handoff_file,$(1),$(1).v,netlist,-,$(2)/7_final.v)
	$$(foreach corner,$(VIEW_CORNERS),$$(call handoff_file,$(1),$(1)_$$(corner).lib,timing,$$(corner),$(2)/views/$(1)_$$(corner).lib))
	$$(foreach corner,$(VIEW_CORNERS),$$(call handoff_file,$(1),$(1)_$$(corner).spef,wires,$$(corner),$(2)/views/$(1)_$$(corner).spef))
	$$(foreach mode,$(VIEW_MODES),$$(call handoff_file,$(1),$(1).$$(mode).sdc,modes,$$(mode),$(2)/views/$(1).$$(mode).sdc))
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$$$(ls | grep -v '^SHA256SUMS$$$$') > SHA256SUMS
	ls -l $(HANDOFF_DIR)/$(1)

.PHONY: handoff-$(1)_eco3
endef

$(eval $(call eco3_handoff,fbc_part,$(ECO3_PART),Partition))
$(eval $(call eco3_handoff,fbc_top,$(ECO3_TOP),Top))

HANDOFF_PART := handoff-fbc_part_eco3
HANDOFF_TOP  := handoff-fbc_top_eco3

# ------------------------------------------------------------------------------
# Proofs against the patched RTL, benches and final-netlist simulations
# ------------------------------------------------------------------------------

equiv-fbc_part_eco3: $(ECO3_DIR)/part/synth/fbc_part.v $(ECO3_PART)/7_final.odb
	EQUIV_DESIGN=eco/eco3/design_part.json EQUIV_BUILD=$(ECO3_DIR)/part $(EQUIV_RUN) fbc_part $(ECO3_PART)/7_final.v

equiv-fbc_top_eco3: $(ECO3_DIR)/top/synth/fbc_top.v $(ECO3_TOP)/7_final.odb
	EQUIV_DESIGN=eco/eco3/design_top.json EQUIV_BUILD=$(ECO3_DIR)/top $(EQUIV_RUN) fbc_top $(ECO3_TOP)/7_final.v

bench-fbc_top_eco3: $(ECO3_SRC)/stamp
	$(SIGNOFF_RUN) signoff/fbc_top_eco3.toml --only lock,design,bench,coverage,mutants --out build/signoff/fbc_top_eco3.bench

eco3-gate-sims:
	GATE_REVISION=2 $(MAKE) --no-print-directory gate-sims GATE_TOP=$(ECO3_TOP)/7_final.v GATE_PART=$(ECO3_PART)/7_final.v

.PHONY: equiv-fbc_part_eco3 equiv-fbc_top_eco3 bench-fbc_top_eco3 eco3-gate-sims

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# As for ECO 2: the region check reads the released placed designs, and the
# ECO's final layouts for the channels.
ECO3_OWN = OWN_DIR=build/own_checks_eco3 OWN_TOP=$(ECO3_TOP)/7_final OWN_PART=$(ECO3_PART)/7_final \
  OWN_VIEWS=$(ECO3_PART)/views OWN_SPEF_fbc_part=$(ECO3_PART)/views/fbc_part_slow.spef \
  OWN_POWER_TABLE_fbc_part=build/signoff/fbc_part_eco3/power/instances.tsv \
  OWN_POWER_TABLE_fbc_top=build/signoff/fbc_top_eco3/power/instances.tsv \
  OWN_PLACED_fbc_part=build/fbc_part/4_place.def OWN_PLACED_fbc_top=build/fbc_top/4_place.def \
  OWN_FINAL_fbc_part=$(ECO3_PART)/7_final.def OWN_FINAL_fbc_top=$(ECO3_TOP)/7_final.def

eco3-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO3_OWN)
	$(MAKE) --no-print-directory eco3-grid-check

# Every VDD and VSS wire, via and pin shape must equal the ECO 2 layout's.
eco3-grid-check: $(ECO3_PART)/7_final.odb $(ECO3_TOP)/7_final.odb
	@mkdir -p build/checks/grid_eco3
	python3 checks/grid_compare.py fbc_part $(ECO2_PART)/7_final.def $(ECO3_PART)/7_final.def \
	  > build/checks/grid_eco3/fbc_part.txt || { cat build/checks/grid_eco3/fbc_part.txt; exit 1; }
	cat build/checks/grid_eco3/fbc_part.txt
	python3 checks/grid_compare.py fbc_top $(ECO2_TOP)/7_final.def $(ECO3_TOP)/7_final.def \
	  > build/checks/grid_eco3/fbc_top.txt || { cat build/checks/grid_eco3/fbc_top.txt; exit 1; }
	cat build/checks/grid_eco3/fbc_top.txt

# The held routing of each level must end with no violation.
layout-check-eco3: $(ECO3_PART)/6_held_routed.def $(ECO3_TOP)/6_held_routed.def
	failed=0; \
	for dir in $(ECO3_PART) $(ECO3_TOP); do \
	  drc=$$dir/reports/eco3_route.drc.rpt; \
	  [ -f $$drc ] || { echo "layout-check-eco3: $$drc is missing"; failed=1; continue; }; \
	  violations=$$(grep -c "^violation type:" $$drc || true); \
	  echo "layout-check-eco3: $$dir, $$violations router violations"; \
	  [ "$$violations" -eq 0 ] || failed=1; \
	done; \
	exit $$failed

.PHONY: eco3-own-checks eco3-grid-check layout-check-eco3

# ------------------------------------------------------------------------------
# Every ECO, for make signoff, and continuous integration
# ------------------------------------------------------------------------------

ECO_BUILDS  += $(ECO3_DIR) $(ECO3_PART) $(ECO3_TOP)
ECO_FLOW    += eco3-synth fbc_part-eco3 fbc_top-eco3
ECO_CONFIGS += fbc_part_eco3 fbc_top_eco3
ECO_CHECKS  += eco3-own-checks eco3-gate-sims equiv-fbc_part_eco3 equiv-fbc_top_eco3 layout-check-eco3

CI_PREP       += $(ECO3_SRC)/stamp
CI_BENCH_ECO3 += bench-fbc_top_eco3
CI_BUILD_ECO  += eco3-synth fbc_part-eco3 fbc_top-eco3
CI_CHECKS_ECO += layout-check-eco3 eco3-grid-check
CI_PROOFS_ECO3 += equiv-fbc_part_eco3 equiv-fbc_top_eco3

# The README's picture of release 1.4
fbc_top-eco3-picture: flow/fbc_top/gds_picture.py $(ECO3_TOP)/7_final.gds
	mkdir -p $(ECO3_TOP)/pictures
	$(PYTHON_EXE) $< $(ECO3_TOP)/7_final.gds $(ECO3_TOP)/pictures/fbc_top_gds.png 800

.PHONY: fbc_top-eco3-picture

# ------------------------------------------------------------------------------
# Spares of the fix with their reach and slack, for the run record
# ------------------------------------------------------------------------------

# Slack of every pin of the used spares and of the existing pins that the
# plan names, before (ECO 2) and after, at the slow and fast corners, one
# corner a session
eco3-table: $(ECO3_PART)/7_final.odb $(ECO3_TOP)/7_final.odb
	@mkdir -p build/checks/eco3
	set -e; for level in fbc_part fbc_top; do \
	  new=build/$${level}_eco3; old=build/$${level}_eco2; vars=""; \
	  [ $$level = fbc_top ] && vars="$(ECO3_TOP_VARS)"; \
	  python3 checks/eco3_table.py pins --plan eco/eco3/fix_$$level.tsv --netlist $$new/7_final.v \
	    --out build/checks/eco3/$$level.pins; \
	  for stage in old new; do for corner in slow fast; do \
	    dir=$$old; [ $$stage = new ] && dir=$$new; \
	    env $$vars FLOW_LEVEL=$$level SLACK_CORNER=$$corner SLACK_DB=$$dir/7_final.odb \
	      SLACK_SPEF=$$dir/reports/7_final_$$corner.spef SLACK_PINS=build/checks/eco3/$$level.pins \
	      SLACK_OUT=build/checks/eco3/$$level.$$stage.$$corner.tsv $(PNR_RUN) checks/eco3_slack.tcl \
	      > build/checks/eco3/$$level.$$stage.$$corner.log 2>&1 \
	      || { tail -20 build/checks/eco3/$$level.$$stage.$$corner.log; exit 1; }; \
	  done; done; \
	  python3 checks/eco3_table.py table --plan eco/eco3/fix_$$level.tsv --netlist $$new/7_final.v \
	    --def $$new/7_final.def --before-slow build/checks/eco3/$$level.old.slow.tsv \
	    --before-fast build/checks/eco3/$$level.old.fast.tsv --after-slow build/checks/eco3/$$level.new.slow.tsv \
	    --after-fast build/checks/eco3/$$level.new.fast.tsv | tee build/checks/eco3/$$level.txt; \
	done

.PHONY: eco3-table

# Later fixes of two findings of the run record, estimated at the slow
# corner on the routed wires: the flag flop behind the spare buffer of its
# cluster, and the top page decode's nor4 at twice the drive
eco3-whatif: checks/eco3_whatif.tcl $(ECO3_PART)/7_final.odb $(ECO3_TOP)/7_final.odb
	@mkdir -p build/checks/eco3
	set -e; for level in fbc_part fbc_top; do \
	  dir=build/$${level}_eco3; vars=""; \
	  [ $$level = fbc_top ] && vars="$(ECO3_TOP_VARS)"; \
	  env $$vars FLOW_LEVEL=$$level FLOW_BUILD_DIR=$$dir WHATIF_DB=$$dir/7_final.odb \
	    WHATIF_SPEF=$$dir/reports/7_final_slow.spef WHATIF_OUT=build/checks/eco3/$$level.whatif.tsv \
	    $(PNR_RUN) checks/eco3_whatif.tcl > build/checks/eco3/$$level.whatif.log 2>&1 \
	    || { tail -20 build/checks/eco3/$$level.whatif.log; exit 1; }; \
	  cat build/checks/eco3/$$level.whatif.tsv; \
	done

.PHONY: eco3-whatif
