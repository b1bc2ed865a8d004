# ==============================================================================
# eco.mk
# Functional ECOs on the released top
# ==============================================================================

# ------------------------------------------------------------------------------
# ECO 1: TX saturation flags and the revision field
# ------------------------------------------------------------------------------

# The released RTL, bench, model and cases stay as they are. The ECO's copy
# under build/eco1/src takes the patches, and its cases are generated again
# by the patched model.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(addprefix eco/eco1/,rtl.patch model.patch bench.patch)
ECO1_CASES := $(shell find eco/eco1/cases -type f 2>/dev/null)

ECO1_TOP_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_FILES))

$(ECO1_SRC)/stamp: $(ECO1_PATCHES) $(ECO1_CASES) $(wildcard rtl/*.sv tb/*.sv model/*.py) \
                   $(shell find tests/cases -type f)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO1_SRC)/model/gen_cases.py > $(ECO1_DIR)/gen_cases.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/gen_cases.log; exit 1; }
	cd eco/eco1/cases && for name in *; do \
	  [ -e "$$name" ] || continue; \
	  diff -r $$name ../../../$(ECO1_SRC)/tests/cases/$$name \
	    || { echo "eco1-sources: eco/eco1/cases/$$name differs from the patched model's"; exit 1; }; \
	done
	touch $@

eco1-sources: $(ECO1_SRC)/stamp

$(ECO1_DIR)/synth/fbc_top.v: $(ECO1_SRC)/stamp designs/fbc_top.json constraints/fbc_top.func.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_top,$(@D),$(ECO1_TOP_FILES))
	cat $(@D)/units.rpt

eco1-synth: $(ECO1_DIR)/synth/fbc_top.v

.PHONY: eco1-sources eco1-synth

# ------------------------------------------------------------------------------
# ECO 1 on the routed top of release 1.0
# ------------------------------------------------------------------------------

# The cones of the new and changed registers are copied from the resynthesized
# netlist into the released database; the partitions and the rest stay.
ECO1_LAYOUT := build/fbc_top_eco1
ECO1_RUN = @mkdir -p $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/reports; \
  FLOW_LEVEL=fbc_top ECO_NAME=eco1 ECO_DIR=$(ECO1_LAYOUT) ECO_PATCH=$(ECO1_LAYOUT)/patch.txt
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PART_VIEW_DIR)/fbc_part_typ.lib

$(ECO1_LAYOUT)/%.odb: private THREADS = $(FLOW_THREADS_fbc_top)

$(ECO1_LAYOUT)/patch.txt: flow/fbc_top/eco_cones.py eco/eco1/changed.txt build/fbc_top/7_final.odb \
                          $(ECO1_DIR)/synth/fbc_top.v
	mkdir -p $(@D)/reports
	python3 $< build/fbc_top/7_final.v $(ECO1_DIR)/synth/fbc_top.v eco/eco1/changed.txt \
	  $(ECO_LIBERTY) $@ $(@D)/reports/eco_cones.rpt

$(ECO1_LAYOUT)/6_patch.odb: flow/fbc_top/eco_patch.tcl $(ECO1_LAYOUT)/patch.txt build/fbc_top/7_final.odb
	$(ECO1_RUN) $(PNR_RUN) $< > $(ECO1_LAYOUT)/logs/6_patch.log 2>&1 \
	  || { tail -40 $(ECO1_LAYOUT)/logs/6_patch.log; exit 1; }
	@grep "^eco:" $(ECO1_LAYOUT)/logs/6_patch.log

$(ECO1_LAYOUT)/6_eco.odb: flow/fbc_top/eco_repair.tcl flow/common/corner_rc.tcl $(ECO1_LAYOUT)/6_patch.odb
	$(ECO1_RUN) ECO_MODE=func ECO_FROM=6_patch ECO_TO=6_eco_func $(PNR_RUN) $< \
	  > $(ECO1_LAYOUT)/logs/6_eco_func.log 2>&1 || { tail -40 $(ECO1_LAYOUT)/logs/6_eco_func.log; exit 1; }
	@grep "^eco:" $(ECO1_LAYOUT)/logs/6_eco_func.log
	$(ECO1_RUN) ECO_MODE=shift ECO_FROM=6_eco_func ECO_TO=6_eco $(PNR_RUN) $< \
	  > $(ECO1_LAYOUT)/logs/6_eco_shift.log 2>&1 || { tail -40 $(ECO1_LAYOUT)/logs/6_eco_shift.log; exit 1; }
	@grep "^eco:" $(ECO1_LAYOUT)/logs/6_eco_shift.log

$(ECO1_LAYOUT)/7_final.odb: flow/fbc_top/eco_finish.tcl flow/common/corner_rc.tcl $(ECO1_LAYOUT)/6_eco.odb
	$(ECO1_RUN) ECO_FROM=6_eco $(PNR_RUN) $< > $(ECO1_LAYOUT)/logs/7_final.log 2>&1 \
	  || { tail -40 $(ECO1_LAYOUT)/logs/7_final.log; exit 1; }

$(ECO1_LAYOUT)/7_final.gds: flow/common/stream_gds.py $(ECO1_LAYOUT)/7_final.odb
	$(STREAM_RUN) $< $(ECO1_LAYOUT)/7_final.stream.json > $(ECO1_LAYOUT)/logs/7_final_gds.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/7_final_gds.log; exit 1; }
	@cat $(ECO1_LAYOUT)/logs/7_final_gds.log

fbc_top-eco1-patch: $(ECO1_LAYOUT)/6_patch.odb
fbc_top-eco1-route: $(ECO1_LAYOUT)/6_eco.odb
fbc_top-eco1: $(ECO1_LAYOUT)/7_final.odb $(ECO1_LAYOUT)/7_final.gds

.PHONY: fbc_top-eco1-patch fbc_top-eco1-route fbc_top-eco1

# ------------------------------------------------------------------------------
# ECO 1 checks
# ------------------------------------------------------------------------------

# The patched top's last netlist against the patched RTL
equiv-fbc_top_eco1: $(ECO1_DIR)/synth/fbc_top.v
	n=$(ECO1_DIR)/synth/fbc_top.v; [ -f $(ECO1_LAYOUT)/7_final.v ] && n=$(ECO1_LAYOUT)/7_final.v; \
	[ -f $(ECO1_LAYOUT)/6_eco.v ] && [ ! -f $(ECO1_LAYOUT)/7_final.v ] && n=$(ECO1_LAYOUT)/6_eco.v; \
	EQUIV_DESIGN=eco/eco1/design.json EQUIV_BUILD=$(ECO1_DIR) $(EQUIV_RUN) fbc_top $$n

bench-fbc_top_eco1: $(ECO1_SRC)/stamp
	$(SIGNOFF_RUN) signoff/fbc_top_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/fbc_top_eco1.bench

.PHONY: equiv-fbc_top_eco1 bench-fbc_top_eco1

# Own checks and final-netlist simulations on the patched top, beside the
# released partition. The ECO does not place again, so the region check
# reads the release's placed top, and the ECO's final top for the channels.
ECO1_OWN = OWN_DIR=build/own_checks_eco1 OWN_TOP=$(ECO1_LAYOUT)/7_final \
  OWN_POWER_TABLE_fbc_top=build/signoff/fbc_top_eco1/power/instances.tsv \
  OWN_PLACED_fbc_top=build/fbc_top/4_place.def OWN_FINAL_fbc_top=$(ECO1_LAYOUT)/7_final.def

eco1-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO1_OWN)

# Current density over the released top, for the documents
eco1-current-picture:
	$(MAKE) --no-print-directory current-picture $(ECO1_OWN)

eco1-gate-sims:
	GATE_REVISION=1 $(MAKE) --no-print-directory gate-sims GATE_TOP=$(ECO1_LAYOUT)/7_final.v

.PHONY: eco1-own-checks eco1-current-picture eco1-gate-sims

# ------------------------------------------------------------------------------
# Every ECO, for make signoff
# ------------------------------------------------------------------------------

ECO_BUILDS  := $(ECO1_DIR) $(ECO1_LAYOUT)
ECO_FLOW    := eco1-synth fbc_top-eco1
ECO_CONFIGS := fbc_top_eco1
ECO_CHECKS  := eco1-own-checks eco1-gate-sims

# ------------------------------------------------------------------------------
# Continuous integration of the ECO
# ------------------------------------------------------------------------------

# Router violations of the ECO's routing rounds and negative slack after its
# repair fail, unless signoff/pending lists them as fbc_top_eco1-route-drc
# or fbc_top_eco1-route-slack.
layout-check-eco1:
	failed=0; \
	for stage in patch repair_func repair_shift; do \
	  drc=$(ECO1_LAYOUT)/reports/eco_$$stage.drc.rpt; \
	  [ -f $$drc ] || { echo "layout-check-eco1: $$drc is missing"; failed=1; continue; }; \
	  violations=$$(grep -c "^violation type:" $$drc || true); \
	  echo "layout-check-eco1: $$stage, $$violations router violations"; \
	  if [ "$$violations" -gt 0 ] && ! grep -q "^fbc_top_eco1-route-drc " signoff/pending; then failed=1; fi; \
	done; \
	for mode in func shift; do \
	  log=$(ECO1_LAYOUT)/logs/6_eco_$$mode.log; \
	  line=$$(grep "^eco: $$mode, after" $$log 2>/dev/null); \
	  [ -n "$$line" ] || { echo "layout-check-eco1: $$log holds no result"; failed=1; continue; }; \
	  echo "layout-check-eco1: $$line"; \
	  negative=$$(echo "$$line" | awk '{ for (i = 1; i <= NF; i++) if ($$i == "ns," || $$i == "ns") { if ($$(i - 1) + 0 < 0) print "yes" } }'); \
	  if [ -n "$$negative" ] && ! grep -q "^fbc_top_eco1-route-slack " signoff/pending; then failed=1; fi; \
	done; \
	exit $$failed

# The patched RTL is read by the ECO's bench and by its synthesis.
CI_PREP        += $(ECO1_SRC)/stamp
CI_BENCH_ECO   += bench-fbc_top_eco1
CI_CHECKS_ECO  += layout-check-eco1
CI_PROOFS_ECO  += equiv-fbc_top_eco1

.PHONY: layout-check-eco1

# ------------------------------------------------------------------------------
# Picture of the merged top of release 1.1
# ------------------------------------------------------------------------------

# The README's picture: partitions and SRAMs from the merged GDS, the grid faint
fbc_top-eco1-picture: flow/fbc_top/gds_picture.py $(ECO1_LAYOUT)/7_final.gds
	mkdir -p $(ECO1_LAYOUT)/pictures
	$(PYTHON_EXE) $< $(ECO1_LAYOUT)/7_final.gds $(ECO1_LAYOUT)/pictures/fbc_top_gds.png 1200

.PHONY: fbc_top-eco1-picture

# ------------------------------------------------------------------------------
# Hand-off views of the release 1.1 top
# ------------------------------------------------------------------------------

# The views come from the ECO's database by the released top's view script,
# one corner or mode a session; the partition's set is the released one.
ECO1_VIEW_RUN = @mkdir -p $(ECO1_LAYOUT)/logs $(ECO1_LAYOUT)/views; \
  FLOW_LEVEL=fbc_top FLOW_BUILD_DIR=$(ECO1_LAYOUT)

$(ECO1_LAYOUT)/views/%: private THREADS = $(FLOW_THREADS_fbc_top)

$(ECO1_LAYOUT)/views/fbc_top_%.lib: flow/fbc_top/views.tcl flow/common/corner_rc.tcl constraints/fbc_top.func.sdc \
                                    $(ECO1_LAYOUT)/7_final.odb build/fbc_part/7_final.odb \
                                    build/fbc_part/views/fbc_part_%.lib
	$(ECO1_VIEW_RUN) VIEW_KIND=model VIEW_CORNER=$* $(PNR_RUN) $< > $(ECO1_LAYOUT)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(ECO1_LAYOUT)/logs/views_$*.log; exit 1; }
	@grep "^views:" $(ECO1_LAYOUT)/logs/views_$*.log

$(ECO1_LAYOUT)/views/fbc_top_%.spef: $(ECO1_LAYOUT)/views/fbc_top_%.lib ;

$(ECO1_LAYOUT)/views/fbc_top.lef: flow/fbc_top/views.tcl $(ECO1_LAYOUT)/7_final.odb
	$(ECO1_VIEW_RUN) VIEW_KIND=abstract $(PNR_RUN) $< > $(ECO1_LAYOUT)/logs/views_abstract.log 2>&1 \
	  || { tail -40 $(ECO1_LAYOUT)/logs/views_abstract.log; exit 1; }
	@grep "^views:" $(ECO1_LAYOUT)/logs/views_abstract.log

$(ECO1_LAYOUT)/views/fbc_top.%.sdc: flow/fbc_top/views.tcl constraints/fbc_top.%.sdc $(TOP_PART_VIEWS) \
                                    $(foreach corner,$(VIEW_CORNERS),$(ECO1_LAYOUT)/views/fbc_top_$(corner).lib)
	$(ECO1_VIEW_RUN) VIEW_KIND=sdc VIEW_MODE=$* $(PNR_RUN) $< > $(ECO1_LAYOUT)/logs/views_$*_sdc.log 2>&1 \
	  || { tail -40 $(ECO1_LAYOUT)/logs/views_$*_sdc.log; exit 1; }
	@grep "^views:" $(ECO1_LAYOUT)/logs/views_$*_sdc.log

ECO1_HANDOFF_VIEWS := $(ECO1_LAYOUT)/7_final.gds $(ECO1_LAYOUT)/7_final.v $(ECO1_LAYOUT)/views/fbc_top.lef \
  $(foreach corner,$(VIEW_CORNERS),$(ECO1_LAYOUT)/views/fbc_top_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(ECO1_LAYOUT)/views/fbc_top.$(mode).sdc)

# The release 1.1 top's set, in the top's folder and under the top's names
handoff-fbc_top_eco1: $(ECO1_HANDOFF_VIEWS)
	rm -rf $(HANDOFF_DIR)/fbc_top
	mkdir -p $(HANDOFF_DIR)/fbc_top
	{ echo "Top hand-off views, release 1.1 (ECO 1 on the release 1.0 top)"; \
	  echo; \
	  echo "Commit:  $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with changes')"; \
	  echo "Run:     $(HANDOFF_RUN), make handoff on $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Layout:  $(ECO1_LAYOUT)/7_final.odb of $$(date -u -r $(ECO1_LAYOUT)/7_final.odb '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  printf '%-22s %-9s %-12s %s\n' File View Corner/mode Source; \
	} > $(HANDOFF_DIR)/fbc_top/MANIFEST
	$(call handoff_file,fbc_top,fbc_top.gds,layout,-,$(ECO1_LAYOUT)/7_final.gds)
	$(call handoff_file,fbc_top,fbc_top.lef,abstract,-,$(ECO1_LAYOUT)/views/fbc_top.lef)
	$(call handoff_file,fbc_top,fbc_top.v,netlist,-,$(ECO1_LAYOUT)/7_final.v)
	$(foreach corner,$(VIEW_CORNERS),$(call handoff_file,fbc_top,fbc_top_$(corner).lib,timing,$(corner),$(ECO1_LAYOUT)/views/fbc_top_$(corner).lib))
	$(foreach corner,$(VIEW_CORNERS),$(call handoff_file,fbc_top,fbc_top_$(corner).spef,wires,$(corner),$(ECO1_LAYOUT)/views/fbc_top_$(corner).spef))
	$(foreach mode,$(VIEW_MODES),$(call handoff_file,fbc_top,fbc_top.$(mode).sdc,modes,$(mode),$(ECO1_LAYOUT)/views/fbc_top.$(mode).sdc))
	cd $(HANDOFF_DIR)/fbc_top && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	ls -l $(HANDOFF_DIR)/fbc_top

HANDOFF_TOP := handoff-fbc_top_eco1

.PHONY: handoff-fbc_top_eco1
