# ==============================================================================
# eco2.mk
# Spare and decoupling cells in both released levels
# ==============================================================================

# ECO 2 adds cells to the fill of the routed release 1.2 partition and of the
# ECO 1 top; no cell of the design moves and no logic changes. The top takes
# the ECO 2 partition's GDS, netlist and views.
ECO2_PART := build/fbc_part_eco2
ECO2_TOP  := build/fbc_top_eco2

ECO2_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(addprefix --lef ,$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef))
ECO2_SITES := flow/common/eco_sites.py
ECO2_CLUSTER := eco/eco2/spare_cluster.tsv

$(ECO2_PART)/%: private THREADS = $(FLOW_THREADS_fbc_part)
$(ECO2_TOP)/%:  private THREADS = $(FLOW_THREADS_fbc_top)

# $(call eco2_run,DIR,LEVEL,SCRIPT,LOG,VARIABLES): one ECO 2 stage, its log kept
define eco2_run
	@mkdir -p $(1)/logs $(1)/reports
	FLOW_LEVEL=$(2) FLOW_BUILD_DIR=$(1) $(5) $(PNR_RUN) $(3) > $(1)/logs/$(4).log 2>&1 \
	  || { tail -40 $(1)/logs/$(4).log; exit 1; }
	@grep "^eco2:" $(1)/logs/$(4).log
endef

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

$(ECO2_PART)/spare_sites.tsv: $(ECO2_SITES) eco/eco2/spares_fbc_part.tsv $(ECO2_CLUSTER) build/fbc_part/7_final.def
	@mkdir -p $(@D)
	python3 $< spares --def build/fbc_part/7_final.def $(ECO2_LEFS) \
	  --plan eco/eco2/spares_fbc_part.tsv --cluster $(ECO2_CLUSTER) --out $@

$(ECO2_PART)/6_spares.odb: flow/common/eco2_spares.tcl $(ECO2_PART)/spare_sites.tsv build/fbc_part/7_final.odb
	$(call eco2_run,$(ECO2_PART),fbc_part,$<,6_spares,ECO2_START=build/fbc_part/7_final.odb \
	  ECO2_SITES=$(ECO2_PART)/spare_sites.tsv)

$(ECO2_PART)/decap_sites.tsv: $(ECO2_SITES) eco/eco2/busy_fbc_part.txt $(ECO2_PART)/6_spares.odb
	python3 $< decaps --def $(ECO2_PART)/6_spares.def $(ECO2_LEFS) --priority eco/eco2/busy_fbc_part.txt --out $@

$(ECO2_PART)/7_final.odb: flow/common/eco2_finish.tcl $(ECO2_PART)/decap_sites.tsv
	$(call eco2_run,$(ECO2_PART),fbc_part,$<,7_final,ECO2_DECAPS=$(ECO2_PART)/decap_sites.tsv)

$(ECO2_PART)/7_final.gds: flow/common/stream_gds.py $(ECO2_PART)/7_final.odb
	$(STREAM_RUN) $< $(ECO2_PART)/7_final.stream.json > $(ECO2_PART)/logs/7_final_gds.log 2>&1 \
	  || { tail -20 $(ECO2_PART)/logs/7_final_gds.log; exit 1; }
	@cat $(ECO2_PART)/logs/7_final_gds.log

# Views, one corner a session, as for the release
$(ECO2_PART)/views/fbc_part_%.lib: flow/fbc_part/views.tcl flow/common/corner_rc.tcl $(ECO2_PART)/7_final.odb
	@mkdir -p $(ECO2_PART)/logs
	FLOW_LEVEL=fbc_part FLOW_BUILD_DIR=$(ECO2_PART) VIEW_CORNER=$* VIEW_STAGE=7_final \
	  $(PNR_RUN) $< > $(ECO2_PART)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(ECO2_PART)/logs/views_$*.log; exit 1; }

$(ECO2_PART)/views/fbc_part.lef: $(ECO2_PART)/views/fbc_part_slow.lib

ECO2_PART_VIEWS := $(ECO2_PART)/views/fbc_part.lef \
  $(foreach corner,$(PART_VIEW_CORNERS),$(ECO2_PART)/views/fbc_part_$(corner).lib)

$(ECO2_PART)/views/fbc_part.%.sdc: flow/fbc_top/views.tcl constraints/fbc_part.%.sdc $(ECO2_PART_VIEWS)
	@mkdir -p $(ECO2_PART)/logs
	FLOW_LEVEL=fbc_part FLOW_BUILD_DIR=$(ECO2_PART) VIEW_KIND=sdc VIEW_MODE=$* \
	  $(PNR_RUN) $< > $(ECO2_PART)/logs/views_$*_sdc.log 2>&1 \
	  || { tail -40 $(ECO2_PART)/logs/views_$*_sdc.log; exit 1; }
	@grep "^views:" $(ECO2_PART)/logs/views_$*_sdc.log

# The abstract must stay the released one: the top keeps its place for it.
eco2-part-abstract: $(ECO2_PART)/views/fbc_part.lef build/fbc_part/views/fbc_part.lef
	cmp $^ && echo "eco2: the partition's abstract equals the release's"

fbc_part-eco2: $(ECO2_PART)/7_final.odb $(ECO2_PART)/7_final.gds $(ECO2_PART_VIEWS)

.PHONY: fbc_part-eco2 eco2-part-abstract

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

ECO2_TOP_VARS := PART_VIEW_DIR=$(ECO2_PART)/views PART_BUILD_DIR=$(ECO2_PART)

$(ECO2_TOP)/spare_sites.tsv: $(ECO2_SITES) eco/eco2/spares_fbc_top.tsv $(ECO2_CLUSTER) $(ECO1_LAYOUT)/7_final.def \
                             build/fbc_part/views/fbc_part.lef
	@mkdir -p $(@D)
	python3 $< spares --def $(ECO1_LAYOUT)/7_final.def $(ECO2_LEFS) --lef build/fbc_part/views/fbc_part.lef \
	  --plan eco/eco2/spares_fbc_top.tsv --cluster $(ECO2_CLUSTER) --out $@

$(ECO2_TOP)/6_spares.odb: flow/common/eco2_spares.tcl $(ECO2_TOP)/spare_sites.tsv $(ECO1_LAYOUT)/7_final.odb \
                          $(ECO2_PART_VIEWS)
	$(call eco2_run,$(ECO2_TOP),fbc_top,$<,6_spares,$(ECO2_TOP_VARS) ECO2_START=$(ECO1_LAYOUT)/7_final.odb \
	  ECO2_SITES=$(ECO2_TOP)/spare_sites.tsv)

$(ECO2_TOP)/decap_sites.tsv: $(ECO2_SITES) eco/eco2/busy_fbc_top.txt $(ECO2_TOP)/6_spares.odb
	python3 $< decaps --def $(ECO2_TOP)/6_spares.def $(ECO2_LEFS) --lef build/fbc_part/views/fbc_part.lef \
	  --priority eco/eco2/busy_fbc_top.txt --out $@

$(ECO2_TOP)/7_final.odb: flow/common/eco2_finish.tcl $(ECO2_TOP)/decap_sites.tsv
	$(call eco2_run,$(ECO2_TOP),fbc_top,$<,7_final,$(ECO2_TOP_VARS) ECO2_DECAPS=$(ECO2_TOP)/decap_sites.tsv \
	  ECO2_PART_GDS=$(ECO2_PART)/7_final.gds)

$(ECO2_TOP)/7_final.gds: flow/common/stream_gds.py $(ECO2_TOP)/7_final.odb $(ECO2_PART)/7_final.gds
	$(STREAM_RUN) $< $(ECO2_TOP)/7_final.stream.json > $(ECO2_TOP)/logs/7_final_gds.log 2>&1 \
	  || { tail -20 $(ECO2_TOP)/logs/7_final_gds.log; exit 1; }
	@cat $(ECO2_TOP)/logs/7_final_gds.log

fbc_top-eco2: $(ECO2_TOP)/7_final.odb $(ECO2_TOP)/7_final.gds

.PHONY: fbc_top-eco2

# ------------------------------------------------------------------------------
# Top views, one corner or mode a session
# ------------------------------------------------------------------------------

ECO2_VIEW_RUN = @mkdir -p $(ECO2_TOP)/logs $(ECO2_TOP)/views; \
  FLOW_LEVEL=fbc_top FLOW_BUILD_DIR=$(ECO2_TOP) $(ECO2_TOP_VARS)

$(ECO2_TOP)/views/fbc_top_%.lib: flow/fbc_top/views.tcl flow/common/corner_rc.tcl constraints/fbc_top.func.sdc \
                                 $(ECO2_TOP)/7_final.odb $(ECO2_PART)/7_final.odb $(ECO2_PART)/views/fbc_part_%.lib
	$(ECO2_VIEW_RUN) VIEW_KIND=model VIEW_CORNER=$* $(PNR_RUN) $< > $(ECO2_TOP)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(ECO2_TOP)/logs/views_$*.log; exit 1; }
	@grep "^views:" $(ECO2_TOP)/logs/views_$*.log

$(ECO2_TOP)/views/fbc_top_%.spef: $(ECO2_TOP)/views/fbc_top_%.lib ;

$(ECO2_TOP)/views/fbc_top.lef: flow/fbc_top/views.tcl $(ECO2_TOP)/7_final.odb
	$(ECO2_VIEW_RUN) VIEW_KIND=abstract $(PNR_RUN) $< > $(ECO2_TOP)/logs/views_abstract.log 2>&1 \
	  || { tail -40 $(ECO2_TOP)/logs/views_abstract.log; exit 1; }
	@grep "^views:" $(ECO2_TOP)/logs/views_abstract.log

$(ECO2_TOP)/views/fbc_top.%.sdc: flow/fbc_top/views.tcl constraints/fbc_top.%.sdc $(ECO2_PART_VIEWS) \
                                 $(foreach corner,$(VIEW_CORNERS),$(ECO2_TOP)/views/fbc_top_$(corner).lib)
	$(ECO2_VIEW_RUN) VIEW_KIND=sdc VIEW_MODE=$* $(PNR_RUN) $< > $(ECO2_TOP)/logs/views_$*_sdc.log 2>&1 \
	  || { tail -40 $(ECO2_TOP)/logs/views_$*_sdc.log; exit 1; }
	@grep "^views:" $(ECO2_TOP)/logs/views_$*_sdc.log

# ------------------------------------------------------------------------------
# Hand-off sets of release 1.3
# ------------------------------------------------------------------------------

# $(call eco2_handoff,LEVEL,DIR,TITLE): one level's set from its ECO 2 folder
define eco2_handoff
handoff-$(1)_eco2: $(2)/7_final.gds $(2)/7_final.v $(2)/views/$(1).lef \
                   $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(2)/views/$(1).$(mode).sdc)
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	{ echo "$(3) hand-off views, release 1.3 (ECO 2)"; \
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

.PHONY: handoff-$(1)_eco2
endef

$(eval $(call eco2_handoff,fbc_part,$(ECO2_PART),Partition))
$(eval $(call eco2_handoff,fbc_top,$(ECO2_TOP),Top))

HANDOFF_PART := handoff-fbc_part_eco2
HANDOFF_TOP  := handoff-fbc_top_eco2

# ------------------------------------------------------------------------------
# Own checks and final-netlist simulations
# ------------------------------------------------------------------------------

# The region check reads the released placed designs, since ECO 2 does not
# place again, and the ECO's final layouts for the channels. The own checks
# take the partition's views from OWN_VIEWS alone: a PART_VIEW_DIR given on
# this command line would reach the release top's layout rules too.
ECO2_OWN = OWN_DIR=build/own_checks_eco2 OWN_TOP=$(ECO2_TOP)/7_final OWN_PART=$(ECO2_PART)/7_final \
  OWN_VIEWS=$(ECO2_PART)/views OWN_SPEF_fbc_part=$(ECO2_PART)/views/fbc_part_slow.spef \
  OWN_POWER_TABLE_fbc_part=build/signoff/fbc_part_eco2/power/instances.tsv \
  OWN_POWER_TABLE_fbc_top=build/signoff/fbc_top_eco2/power/instances.tsv \
  OWN_PLACED_fbc_part=build/fbc_part/4_place.def OWN_PLACED_fbc_top=build/fbc_top/4_place.def \
  OWN_FINAL_fbc_part=$(ECO2_PART)/7_final.def OWN_FINAL_fbc_top=$(ECO2_TOP)/7_final.def

eco2-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO2_OWN)
	$(MAKE) --no-print-directory eco2-grid-check

eco2-gate-sims:
	GATE_REVISION=1 $(MAKE) --no-print-directory gate-sims GATE_TOP=$(ECO2_TOP)/7_final.v GATE_PART=$(ECO2_PART)/7_final.v

eco2-decap-table:
	$(MAKE) --no-print-directory decap-table $(ECO2_OWN)

.PHONY: eco2-own-checks eco2-gate-sims eco2-decap-table

# ------------------------------------------------------------------------------
# Every ECO, for make signoff
# ------------------------------------------------------------------------------

ECO_BUILDS  += $(ECO2_PART) $(ECO2_TOP)
ECO_FLOW    += fbc_part-eco2 fbc_top-eco2
ECO_CONFIGS += fbc_part_eco2 fbc_top_eco2
ECO_CHECKS  += eco2-own-checks eco2-gate-sims

# ------------------------------------------------------------------------------
# Equivalence with the released netlists
# ------------------------------------------------------------------------------

# The spares drive nothing, so each ECO 2 netlist must equal its release's.
equiv-fbc_part_eco2: $(ECO2_PART)/7_final.odb build/fbc_part/7_final.v
	$(EQUIV_NETLISTS_RUN) fbc_part build/fbc_part/7_final.v $(ECO2_PART)/7_final.v $(ECO2_PART)/equiv

equiv-fbc_top_eco2: $(ECO2_TOP)/7_final.odb $(ECO1_LAYOUT)/7_final.v
	$(EQUIV_NETLISTS_RUN) fbc_top $(ECO1_LAYOUT)/7_final.v $(ECO2_TOP)/7_final.v $(ECO2_TOP)/equiv

equiv-eco2: equiv-fbc_part_eco2 equiv-fbc_top_eco2

# Good and bad inputs of the netlist proof
equiv-netlists-test: build/fbc_part/7_final.odb $(ECO1_LAYOUT)/7_final.odb
	failed=""; for name in spares_only spare_drives_net swapped_gate; do \
	  sh tests/equiv_netlists/$$name.sh build/checks/bad_inputs/equiv_netlists || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "equiv-netlists-test: not caught:$$failed"; exit 1; fi; \
	echo "equiv-netlists-test: PASS"

ECO_CHECKS += equiv-eco2

.PHONY: equiv-fbc_part_eco2 equiv-fbc_top_eco2 equiv-eco2 equiv-netlists-test

# ------------------------------------------------------------------------------
# Continuous integration of the ECO
# ------------------------------------------------------------------------------

# The netlist proofs' bad inputs read the ECO 1 top's final layout, which the
# build lane makes.
CI_BUILD_ECO   += fbc_part-eco2 $(ECO1_LAYOUT)/7_final.odb
CI_PROOFS_ECO2 += equiv-fbc_part_eco2 equiv-netlists-test

# ------------------------------------------------------------------------------
# Spare cell cover and map
# ------------------------------------------------------------------------------

# Every point of each level's logic area within the reach of a whole cluster,
# judged where the ECO placed the spare cells
eco2-spare-check: $(ECO2_PART)/7_final.odb $(ECO2_TOP)/7_final.odb
	@mkdir -p build/checks/spares
	python3 flow/common/spare_plan.py fbc_part $(ECO2_PART)/7_final.def --check eco/eco2/spares_fbc_part.tsv \
	  > build/checks/spares/fbc_part.txt || { cat build/checks/spares/fbc_part.txt; exit 1; }
	cat build/checks/spares/fbc_part.txt
	PART_VIEW_DIR=$(ECO2_PART)/views python3 flow/common/spare_plan.py fbc_top $(ECO2_TOP)/7_final.def \
	  --check eco/eco2/spares_fbc_top.tsv > build/checks/spares/fbc_top.txt || { cat build/checks/spares/fbc_top.txt; exit 1; }
	cat build/checks/spares/fbc_top.txt

# The cover check fails on a plan with one cluster left out
spare-plan-test:
	sh tests/spare_plan/out_of_reach.sh build/checks/bad_inputs/spare_plan

# Maps of the clusters, for the documents
eco2-spare-map: $(ECO2_PART)/7_final.odb $(ECO2_TOP)/7_final.odb
	$(PYTHON_EXE) checks/spare_map.py fbc_part $(ECO2_PART)/7_final.def eco/eco2/spares_fbc_part.tsv \
	  doc/pictures/spares_fbc_part.png --reach 165 --title "Partition, ECO 2: 42 spare clusters"
	PART_VIEW_DIR=$(ECO2_PART)/views $(PYTHON_EXE) checks/spare_map.py fbc_top $(ECO2_TOP)/7_final.def \
	  eco/eco2/spares_fbc_top.tsv doc/pictures/spares_fbc_top.png --reach 165 --title "Top, ECO 2: 23 spare clusters"

ECO_CHECKS += eco2-spare-check

# ------------------------------------------------------------------------------
# Supply grid against the release
# ------------------------------------------------------------------------------

# Every VDD and VSS wire, via and pin shape of each level's ECO 2 layout must
# equal its release's: ECO 2 only adds cells to the fill, and the sign-off
# frozen check does not hold the grid. A step of the ECO 2 own checks.
eco2-grid-check: $(ECO2_PART)/7_final.odb $(ECO2_TOP)/7_final.odb
	@mkdir -p build/checks/grid
	python3 checks/grid_compare.py fbc_part build/fbc_part/7_final.def $(ECO2_PART)/7_final.def \
	  > build/checks/grid/fbc_part.txt || { cat build/checks/grid/fbc_part.txt; exit 1; }
	cat build/checks/grid/fbc_part.txt
	python3 checks/grid_compare.py fbc_top $(ECO1_LAYOUT)/7_final.def $(ECO2_TOP)/7_final.def \
	  > build/checks/grid/fbc_top.txt || { cat build/checks/grid/fbc_top.txt; exit 1; }
	cat build/checks/grid/fbc_top.txt

# The comparison fails on the partition with one grid via removed or moved
grid-compare-test: $(ECO2_PART)/7_final.odb
	sh tests/grid_compare/via_removed.sh build/checks/bad_inputs/grid_compare

CI_CHECKS_ECO  += grid-compare-test

.PHONY: eco2-grid-check grid-compare-test

.PHONY: eco2-spare-check spare-plan-test eco2-spare-map

# The README's picture of release 1.3: the merged ECO 2 top, drawn as the
# release 1.1 top was (partitions, SRAMs and logic; filler and decoupling
# cells are not drawn, spare cells count as logic)
fbc_top-eco2-picture: flow/fbc_top/gds_picture.py $(ECO2_TOP)/7_final.gds
	mkdir -p $(ECO2_TOP)/pictures
	$(PYTHON_EXE) $< $(ECO2_TOP)/7_final.gds $(ECO2_TOP)/pictures/fbc_top_gds.png 1200

.PHONY: fbc_top-eco2-picture
