# ==============================================================================
# cg.mk
# Releases 2.0 and 2.1: the clock-gated derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The sources of release 1.4 are those of ECO 3 (build/eco3/src). The
# derivative's copy under build/cg/src takes the patches of cg/ on top of
# them. The bench, model and cases change only in REVISION: the cases that
# hold the ID are kept in cg/cases, and every other case must regenerate
# byte-equal to release 1.4's.
CG_DIR := build/cg
CG_SRC := $(CG_DIR)/src
CG_PATCHES := $(addprefix cg/,rtl.patch model.patch bench.patch mend_assert.patch mend_rtl.patch mend_bench.patch)
CG_CASES := $(shell find cg/cases -type f 2>/dev/null)

CG_PART_FILES := $(patsubst rtl/%,$(CG_SRC)/rtl/%,$(PART_FILES))
CG_TOP_FILES  := $(patsubst rtl/%,$(CG_SRC)/rtl/%,$(TOP_FILES))

$(CG_SRC)/stamp: $(ECO3_SRC)/stamp $(CG_PATCHES) $(CG_CASES)
	rm -rf $(CG_SRC)
	mkdir -p $(CG_SRC)/tests
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(CG_SRC)/
	cp -r $(ECO3_SRC)/tests/cases $(CG_SRC)/tests/
	for patch in $(CG_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(CG_SRC) < $$patch || exit 1; \
	done
	python3 $(CG_SRC)/model/gen_cases.py > $(CG_DIR)/gen_cases.log 2>&1 \
	  || { tail -20 $(CG_DIR)/gen_cases.log; exit 1; }
	changed=$$(cd cg/cases && ls); \
	for name in $$(ls $(CG_SRC)/tests/cases); do \
	  if echo "$$changed" | grep -qx "$$name"; then \
	    diff -r cg/cases/$$name $(CG_SRC)/tests/cases/$$name \
	      || { echo "cg-sources: cg/cases/$$name differs from the patched model's"; exit 1; }; \
	  else \
	    diff -r $(ECO3_SRC)/tests/cases/$$name $(CG_SRC)/tests/cases/$$name \
	      || { echo "cg-sources: case $$name changed, and only the cases in cg/cases may"; exit 1; }; \
	  fi; \
	done
	touch $@

cg-sources: $(CG_SRC)/stamp

.PHONY: cg-sources

# ------------------------------------------------------------------------------
# Runs of release 2.1 before and after its mends
# ------------------------------------------------------------------------------

# Release 2.1 mends release 2.0's timer, memory BIST controller and register
# port (mend_rtl.patch). The sources before the mends keep the port's new
# assertion and the new runs, and each new run must fail on them and pass on
# the mended sources.
CG_BEFORE := $(CG_DIR)/before_mends
CG_MEND_RUNS := tdd:slot_index cadence:frame_entry mbist:bist_start regs:reset_read

$(CG_BEFORE)/stamp: $(CG_SRC)/stamp
	rm -rf $(CG_BEFORE)
	cp -r $(CG_SRC) $(CG_BEFORE)
	patch --no-backup-if-mismatch -s -R -p1 -d $(CG_BEFORE) < cg/mend_rtl.patch
	touch $@

cg-mend-tests cg-mend-tests-test: private THREADS = 2
cg-mend-tests: $(CG_BEFORE)/stamp cg/mend_tests.sh
	sh cg/mend_tests.sh $(CG_BEFORE) $(CG_SRC) $(CG_DIR)/mend_tests $(CG_MEND_RUNS)

# The check fails with the mended sources standing for those before.
cg-mend-tests-test: $(CG_SRC)/stamp cg/mend_tests.sh
	@mkdir -p build/checks/bad_inputs
	if sh cg/mend_tests.sh $(CG_SRC) $(CG_SRC) build/checks/bad_inputs/mend_tests regs:reset_read \
	     > build/checks/bad_inputs/mend_tests.log 2>&1; then \
	  cat build/checks/bad_inputs/mend_tests.log; \
	  echo "cg-mend-tests-test: the mended sources passed as those before the mends"; exit 1; \
	fi
	grep -q "reset_read   passes (unexpected)" build/checks/bad_inputs/mend_tests.log \
	  || { cat build/checks/bad_inputs/mend_tests.log; echo "cg-mend-tests-test: failed for another reason"; exit 1; }
	@echo "cg-mend-tests-test: caught, $$(tail -1 build/checks/bad_inputs/mend_tests.log)"

.PHONY: cg-mend-tests cg-mend-tests-test

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Each level's layout stages run in a folder of their own under build/cg, and
# the spare and decoupling plan of ECO 2 then makes the final layout in
# build/LEVEL_cg, which sign-off reads.
CG_PART_FLOW := $(CG_DIR)/part
CG_TOP_FLOW  := $(CG_DIR)/top
CG_PART      := build/fbc_part_cg
CG_TOP       := build/fbc_top_cg

$(CG_PART_FLOW)/synth/fbc_part.v: $(CG_SRC)/stamp designs/fbc_part.json constraints/fbc_part.func.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_part,$(@D),$(CG_PART_FILES))
	cat $(@D)/units.rpt

$(CG_TOP_FLOW)/synth/fbc_top.v: $(CG_SRC)/stamp designs/fbc_top.json constraints/fbc_top.func.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_top,$(@D),$(CG_TOP_FILES))
	cat $(@D)/units.rpt

cg-synth: $(CG_PART_FLOW)/synth/fbc_part.v $(CG_TOP_FLOW)/synth/fbc_top.v

.PHONY: cg-synth

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# The top's stages read the derivative's partition: its views, its netlist
# and its GDS.
CG_TOP_VARS := PART_VIEW_DIR=$(CG_PART)/views PART_BUILD_DIR=$(CG_PART)

$(CG_PART_FLOW)/%: private THREADS = $(FLOW_THREADS_fbc_part)
$(CG_TOP_FLOW)/%:  private THREADS = $(FLOW_THREADS_fbc_top)
$(CG_PART)/%:      private THREADS = $(FLOW_THREADS_fbc_part)
$(CG_TOP)/%:       private THREADS = $(FLOW_THREADS_fbc_top)

# $(call cg_run,LEVEL,DIR,SCRIPT,LOG,VARIABLES): one stage, its log kept
define cg_run
	@mkdir -p $(2)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD_DIR=$(2) FLOW_VARIANT=cg PNR_CTS_ARGS="$(PNR_CTS_ARGS_$(1))" $(5) $(PNR_RUN) $(3) \
	  > $(2)/logs/$(4).log 2>&1 || { tail -40 $(2)/logs/$(4).log; exit 1; }
	@grep -E "^(floorplan|scan|cts|eco|eco2):|Design area|worst slack|tns " $(2)/logs/$(4).log || true
endef

# $(call cg_level,LEVEL,DIR,VARIABLES): the flow's stages of one level
define cg_level
$(2)/2_floorplan.odb: flow/$(1)/floorplan.tcl flow/$(1).cfg.tcl flow/common/kit.tcl \
                      flow/common/scan_swap.tcl $(2)/synth/$(1).v
	$$(call cg_run,$(1),$(2),$$<,2_floorplan,$(3))

$(2)/3_pdn.odb: flow/$(1)/pdn.tcl flow/$(1).cfg.tcl $(2)/2_floorplan.odb
	$$(call cg_run,$(1),$(2),$$<,3_pdn,$(3))

$(2)/4_place.odb: flow/common/place.tcl flow/common/scan_stitch.tcl $(2)/3_pdn.odb
	$$(call cg_run,$(1),$(2),$$<,4_place,$(3))

$(2)/5_cts.odb: flow/common/cts.tcl $(2)/4_place.odb
	$$(call cg_run,$(1),$(2),$$<,5_cts,$(3))

$(2)/6_route.odb: flow/common/route.tcl $(2)/5_cts.odb
	$$(call cg_run,$(1),$(2),$$<,6_route,$(3))

$(2)/6_eco.odb: flow/common/eco.tcl flow/common/corner_rc.tcl $(2)/6_route.odb
	$$(call cg_run,$(1),$(2),$$<,6_eco_func,$(3) ECO_MODE=func ECO_FROM=6_route ECO_TO=6_eco_func)
	$$(call cg_run,$(1),$(2),$$<,6_eco_shift,$(3) ECO_MODE=shift ECO_FROM=6_eco_func ECO_TO=6_eco)

$(2)/7_final.odb: flow/common/finish.tcl flow/common/corner_rc.tcl $(2)/6_eco.odb
	$$(call cg_run,$(1),$(2),$$<,7_final,$(3))
endef

$(eval $(call cg_level,fbc_part,$(CG_PART_FLOW),))
$(eval $(call cg_level,fbc_top,$(CG_TOP_FLOW),$(CG_TOP_VARS)))

$(CG_PART_FLOW)/5_cts.odb: flow/fbc_part/sram_clock.tcl
$(CG_TOP_FLOW)/2_floorplan.odb: $(CG_PART)/views/fbc_part.lef \
  $(foreach corner,$(PART_VIEW_CORNERS),$(CG_PART)/views/fbc_part_$(corner).lib)
$(CG_TOP_FLOW)/5_cts.odb: flow/fbc_top/clock_trunk.tcl flow/fbc_top/port_buffers.tcl \
                          flow/fbc_top/partition_antennas.tcl

cg-part-place: $(CG_PART_FLOW)/4_place.odb
cg-part-cts:   $(CG_PART_FLOW)/5_cts.odb
cg-part-route: $(CG_PART_FLOW)/6_eco.odb
cg-top-place:  $(CG_TOP_FLOW)/4_place.odb
cg-top-cts:    $(CG_TOP_FLOW)/5_cts.odb
cg-top-route:  $(CG_TOP_FLOW)/6_eco.odb

.PHONY: cg-part-place cg-part-cts cg-part-route cg-top-place cg-top-cts cg-top-route

# ------------------------------------------------------------------------------
# Spare and decoupling cells of ECO 2, placed again
# ------------------------------------------------------------------------------

# $(call cg_spares,LEVEL,DIR,START,VARIABLES,EXTRA LEF): the plan of ECO 2 on
# the routed layout in START, then the final layout with its GDS
define cg_spares
$(2)/spare_sites.tsv: $(ECO2_SITES) eco/eco2/spares_$(1).tsv $(ECO2_CLUSTER) $(3)/7_final.odb
	@mkdir -p $(2)
	python3 $$< spares --def $(3)/7_final.def $(ECO2_LEFS) $(5) \
	  --plan eco/eco2/spares_$(1).tsv --cluster $(ECO2_CLUSTER) --out $$@

$(2)/6_spares.odb: flow/common/eco2_spares.tcl $(2)/spare_sites.tsv $(3)/7_final.odb
	$$(call eco2_run,$(2),$(1),$$<,6_spares,$(4) ECO2_START=$(3)/7_final.odb ECO2_SITES=$(2)/spare_sites.tsv)

$(2)/decap_sites.tsv: $(ECO2_SITES) eco/eco2/busy_$(1).txt $(2)/6_spares.odb
	python3 $$< decaps --def $(2)/6_spares.def $(ECO2_LEFS) $(5) --priority eco/eco2/busy_$(1).txt --out $$@

$(2)/7_final.odb: flow/common/eco2_finish.tcl $(2)/decap_sites.tsv
	$$(call eco2_run,$(2),$(1),$$<,7_final,$(4) ECO2_DECAPS=$(2)/decap_sites.tsv)

$(2)/7_final.gds: flow/common/stream_gds.py $(2)/7_final.odb
	$$(STREAM_RUN) $$< $(2)/7_final.stream.json > $(2)/logs/7_final_gds.log 2>&1 \
	  || { tail -20 $(2)/logs/7_final_gds.log; exit 1; }
	@cat $(2)/logs/7_final_gds.log

$(2)/scan_chains.txt: $(3)/7_final.odb
	cp $(3)/scan_chains.txt $$@
endef

$(eval $(call cg_spares,fbc_part,$(CG_PART),$(CG_PART_FLOW),,))
$(eval $(call cg_spares,fbc_top,$(CG_TOP),$(CG_TOP_FLOW),$(CG_TOP_VARS),--lef $(CG_PART)/views/fbc_part.lef))

$(CG_TOP)/7_final.gds: $(CG_PART)/7_final.gds

# ------------------------------------------------------------------------------
# Views, one corner or mode a session
# ------------------------------------------------------------------------------

$(CG_PART)/views/fbc_part_%.lib: flow/fbc_part/views.tcl flow/common/corner_rc.tcl $(CG_PART)/7_final.odb
	@mkdir -p $(CG_PART)/logs
	FLOW_LEVEL=fbc_part FLOW_BUILD_DIR=$(CG_PART) VIEW_CORNER=$* VIEW_STAGE=7_final \
	  $(PNR_RUN) $< > $(CG_PART)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(CG_PART)/logs/views_$*.log; exit 1; }

$(CG_PART)/views/fbc_part.lef: $(CG_PART)/views/fbc_part_slow.lib

CG_PART_VIEWS := $(CG_PART)/views/fbc_part.lef \
  $(foreach corner,$(PART_VIEW_CORNERS),$(CG_PART)/views/fbc_part_$(corner).lib)

$(CG_PART)/views/fbc_part.%.sdc: flow/fbc_top/views.tcl constraints/fbc_part.%.sdc $(CG_PART_VIEWS)
	@mkdir -p $(CG_PART)/logs
	FLOW_LEVEL=fbc_part FLOW_BUILD_DIR=$(CG_PART) VIEW_KIND=sdc VIEW_MODE=$* \
	  $(PNR_RUN) $< > $(CG_PART)/logs/views_$*_sdc.log 2>&1 \
	  || { tail -40 $(CG_PART)/logs/views_$*_sdc.log; exit 1; }
	@grep "^views:" $(CG_PART)/logs/views_$*_sdc.log

CG_VIEW_RUN = @mkdir -p $(CG_TOP)/logs $(CG_TOP)/views; \
  FLOW_LEVEL=fbc_top FLOW_BUILD_DIR=$(CG_TOP) $(CG_TOP_VARS)

$(CG_TOP)/views/fbc_top_%.lib: flow/fbc_top/views.tcl flow/common/corner_rc.tcl constraints/fbc_top.func.sdc \
                               $(CG_TOP)/7_final.odb $(CG_PART)/7_final.odb $(CG_PART)/views/fbc_part_%.lib
	$(CG_VIEW_RUN) VIEW_KIND=model VIEW_CORNER=$* $(PNR_RUN) $< > $(CG_TOP)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(CG_TOP)/logs/views_$*.log; exit 1; }
	@grep "^views:" $(CG_TOP)/logs/views_$*.log

$(CG_TOP)/views/fbc_top_%.spef: $(CG_TOP)/views/fbc_top_%.lib ;

$(CG_TOP)/views/fbc_top.lef: flow/fbc_top/views.tcl $(CG_TOP)/7_final.odb
	$(CG_VIEW_RUN) VIEW_KIND=abstract $(PNR_RUN) $< > $(CG_TOP)/logs/views_abstract.log 2>&1 \
	  || { tail -40 $(CG_TOP)/logs/views_abstract.log; exit 1; }
	@grep "^views:" $(CG_TOP)/logs/views_abstract.log

$(CG_TOP)/views/fbc_top.%.sdc: flow/fbc_top/views.tcl constraints/fbc_top.%.sdc $(CG_PART_VIEWS) \
                               $(foreach corner,$(VIEW_CORNERS),$(CG_TOP)/views/fbc_top_$(corner).lib)
	$(CG_VIEW_RUN) VIEW_KIND=sdc VIEW_MODE=$* $(PNR_RUN) $< > $(CG_TOP)/logs/views_$*_sdc.log 2>&1 \
	  || { tail -40 $(CG_TOP)/logs/views_$*_sdc.log; exit 1; }
	@grep "^views:" $(CG_TOP)/logs/views_$*_sdc.log

fbc_part-cg: $(CG_PART)/7_final.odb $(CG_PART)/7_final.gds $(CG_PART_VIEWS) $(CG_PART)/scan_chains.txt
fbc_top-cg:  $(CG_TOP)/7_final.odb $(CG_TOP)/7_final.gds $(CG_TOP)/scan_chains.txt

.PHONY: fbc_part-cg fbc_top-cg

# ------------------------------------------------------------------------------
# Release 1.4 with REVISION 3, the golden of the register comparison
# ------------------------------------------------------------------------------

# The derivative's RTL is compared with release 1.4's register by register,
# with the clock gates read as enables. Release 1.4's copy takes only the
# REVISION line of the derivative, so that the ID reads alike in both.
CG_REV3 := $(CG_DIR)/rev3

$(CG_REV3)/src/stamp: $(ECO3_SRC)/stamp cg/revision.patch
	rm -rf $(CG_REV3)/src
	mkdir -p $(CG_REV3)/src
	cp -r $(ECO3_SRC)/rtl $(CG_REV3)/src/
	patch --no-backup-if-mismatch -s -p1 -d $(CG_REV3)/src < cg/revision.patch
	touch $@

$(CG_REV3)/part/fbc_part.v: $(CG_REV3)/src/stamp designs/fbc_part.json constraints/fbc_part.func.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_part,$(@D),$(patsubst rtl/%,$(CG_REV3)/src/rtl/%,$(PART_FILES)))

$(CG_REV3)/top/fbc_top.v: $(CG_REV3)/src/stamp designs/fbc_top.json constraints/fbc_top.func.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_top,$(@D),$(patsubst rtl/%,$(CG_REV3)/src/rtl/%,$(TOP_FILES)))

# The reset term of each gate's enable only opens the gate while its flops
# are held by their own reset, but a register by register proof compares
# the flops' next state with the reset released, where the term differs. The
# proof therefore takes a copy of the derivative's RTL without the reset
# terms, and the specification, section 15.6, gives the argument for them.
CG_NORESET := $(CG_DIR)/noreset

$(CG_NORESET)/src/stamp: $(CG_SRC)/stamp
	rm -rf $(CG_NORESET)/src
	mkdir -p $(CG_NORESET)/src
	cp -r $(CG_SRC)/rtl $(CG_NORESET)/src/
	sed -i -E '/\.enable/ s/ (\|\||\|) !(core_)?rst_n\)/)/' $(CG_NORESET)/src/rtl/*.sv
	left=$$(grep -h "\.enable" $(CG_NORESET)/src/rtl/*.sv | grep -c "rst_n" || true); \
	test "$$left" = 0 || { echo "cg-noreset: $$left enables still read a reset"; exit 1; }
	removed=$$(diff -r $(CG_SRC)/rtl $(CG_NORESET)/src/rtl | grep -c "^<" || true); \
	echo "cg-noreset: reset term taken out of $$removed gate enables"
	touch $@

$(CG_NORESET)/part/fbc_part.v: $(CG_NORESET)/src/stamp designs/fbc_part.json constraints/fbc_part.func.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_part,$(@D),$(patsubst rtl/%,$(CG_NORESET)/src/rtl/%,$(PART_FILES)))

$(CG_NORESET)/top/fbc_top.v: $(CG_NORESET)/src/stamp designs/fbc_top.json constraints/fbc_top.func.sdc tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call SYNTH_LEVEL,fbc_top,$(@D),$(patsubst rtl/%,$(CG_NORESET)/src/rtl/%,$(TOP_FILES)))

# Both synthesized netlists, registers paired by name, the scan enable held
# low and every clock gate read as the enable of its flops. The partition
# must be proved equal. The top's load enables change the values that the
# configuration master's read data and the timer's clamps hold between
# loads, and its command selects are new registers, so its proof is run for
# the record and the bench stands for the top.
equiv-cg-rtl: $(CG_REV3)/part/fbc_part.v $(CG_NORESET)/part/fbc_part.v
	EQUIV_CLOCK_GATES=as_enables $(EQUIV_NETLISTS_RUN) fbc_part $(CG_REV3)/part/fbc_part.v \
	  $(CG_NORESET)/part/fbc_part.v $(CG_DIR)/equiv_rtl_part

equiv-cg-rtl-top: $(CG_REV3)/top/fbc_top.v $(CG_NORESET)/top/fbc_top.v $(CG_PART)/7_final.odb
	EQUIV_CLOCK_GATES=as_enables EQUIV_PART_NETLIST=$(CG_PART)/7_final.v $(EQUIV_NETLISTS_RUN) fbc_top \
	  $(CG_REV3)/top/fbc_top.v $(CG_NORESET)/top/fbc_top.v $(CG_DIR)/equiv_rtl_top

.PHONY: equiv-cg-rtl equiv-cg-rtl-top

# ------------------------------------------------------------------------------
# Proofs, bench and final-netlist simulations
# ------------------------------------------------------------------------------

equiv-fbc_part_cg: $(CG_PART_FLOW)/synth/fbc_part.v $(CG_PART)/7_final.odb
	EQUIV_DESIGN=cg/design_part.json EQUIV_BUILD=$(CG_PART_FLOW) $(EQUIV_RUN) fbc_part $(CG_PART)/7_final.v

equiv-fbc_top_cg: $(CG_TOP_FLOW)/synth/fbc_top.v $(CG_TOP)/7_final.odb
	EQUIV_DESIGN=cg/design_top.json EQUIV_BUILD=$(CG_TOP_FLOW) $(EQUIV_RUN) fbc_top $(CG_TOP)/7_final.v

# CI proves the last netlist of the flow's own stages.
equiv-cg-route: $(CG_PART_FLOW)/6_eco.odb $(CG_TOP_FLOW)/6_eco.odb
	EQUIV_DESIGN=cg/design_part.json EQUIV_BUILD=$(CG_PART_FLOW) $(EQUIV_RUN) fbc_part $(CG_PART_FLOW)/6_eco.v
	EQUIV_DESIGN=cg/design_top.json EQUIV_BUILD=$(CG_TOP_FLOW) $(EQUIV_RUN) fbc_top $(CG_TOP_FLOW)/6_eco.v

bench-fbc_top_cg: $(CG_SRC)/stamp
	$(SIGNOFF_RUN) signoff/fbc_top_cg.toml --only lock,design,bench,coverage,mutants --out build/signoff/fbc_top_cg.bench

cg-gate-sims:
	GATE_REVISION=3 $(MAKE) --no-print-directory gate-sims GATE_TOP=$(CG_TOP)/7_final.v GATE_PART=$(CG_PART)/7_final.v

# The reset check must fail on the final netlists with one gate's enable
# unknown.
cg-gate-sims-test: $(CG_TOP)/7_final.odb $(CG_PART)/7_final.odb
	GATE_REVISION=3 sh tests/gate_sims/xcheck_gate_unknown.sh $(CG_TOP)/7_final.v $(CG_PART)/7_final.v

.PHONY: equiv-fbc_part_cg equiv-fbc_top_cg equiv-cg-route bench-fbc_top_cg cg-gate-sims cg-gate-sims-test

# ------------------------------------------------------------------------------
# SRAM clocks below ungated branches
# ------------------------------------------------------------------------------

# Each level's layout after the clock tree and its final layout: every SRAM
# clock pin reaches the clock port through buffers, its tap and, at the top,
# the stagger group gates of the test clock controller alone.
CG_TEST_GATES := u_tcc.u_gate_*

cg-sram-clock-check: $(CG_PART_FLOW)/5_cts.odb $(CG_TOP_FLOW)/5_cts.odb $(CG_PART)/7_final.odb $(CG_TOP)/7_final.odb
	@mkdir -p build/checks/sram_clock
	set -e; for layout in $(CG_PART_FLOW)/5_cts $(CG_PART)/7_final $(CG_TOP_FLOW)/5_cts $(CG_TOP)/7_final; do \
	  log=build/checks/sram_clock/$$(echo $$layout | tr / _).txt; \
	  python3 checks/sram_clock_check.py $$layout.def --test-gates '$(CG_TEST_GATES)' > $$log \
	    || { cat $$log; exit 1; }; \
	  echo "$$layout: $$(tail -1 $$log)"; \
	done

# The check fails on the partition with one tap hung below a functional gate.
sram-clock-test: $(CG_PART)/7_final.odb
	sh tests/sram_clock/gated_tap.sh build/checks/bad_inputs/sram_clock $(CG_PART)/7_final.def

.PHONY: cg-sram-clock-check sram-clock-test

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The derivative places again, so the region check reads its own placed
# designs.
CG_OWN = OWN_DIR=build/own_checks_cg OWN_TOP=$(CG_TOP)/7_final OWN_PART=$(CG_PART)/7_final \
  OWN_TAPS=$(CG_TOP_FLOW)/power_taps.txt \
  OWN_VIEWS=$(CG_PART)/views OWN_SPEF_fbc_part=$(CG_PART)/views/fbc_part_slow.spef \
  OWN_POWER_TABLE_fbc_part=build/signoff/fbc_part_cg/power/instances.tsv \
  OWN_POWER_TABLE_fbc_top=build/signoff/fbc_top_cg/power/instances.tsv \
  OWN_PLACED_fbc_part=$(CG_PART_FLOW)/4_place.def OWN_PLACED_fbc_top=$(CG_TOP_FLOW)/4_place.def \
  OWN_FINAL_fbc_part=$(CG_PART)/7_final.def OWN_FINAL_fbc_top=$(CG_TOP)/7_final.def

# The checks that read the top's layout through its settings need the
# derivative's partition abstract, which is smaller than the release's.
cg-own-checks:
	PART_VIEW_DIR=$(CG_PART)/views PART_BUILD_DIR=$(CG_PART) $(MAKE) --no-print-directory own-checks $(CG_OWN)
	$(MAKE) --no-print-directory cg-sram-clock-check

.PHONY: cg-own-checks

# ------------------------------------------------------------------------------
# Checks of the flow's stages, as for the released levels
# ------------------------------------------------------------------------------

early-fbc_part_cg: $(CG_PART_FLOW)/4_place.odb
	$(SIGNOFF_RUN) signoff/fbc_part_cg.toml --early $(CG_PART_FLOW)/4_place.def --out build/signoff/fbc_part_cg.early

early-fbc_top_cg: $(CG_TOP_FLOW)/4_place.odb
	$(SIGNOFF_RUN) signoff/fbc_top_cg.toml --early $(CG_TOP_FLOW)/4_place.def --out build/signoff/fbc_top_cg.early

floorplan-check-cg: $(CG_PART_FLOW)/4_place.odb $(CG_TOP_FLOW)/4_place.odb
	FLOW_LEVEL=fbc_part FLOW_BUILD_DIR=$(CG_PART_FLOW) $(PNR_RUN) checks/floorplan_check.tcl
	FLOW_LEVEL=fbc_top FLOW_BUILD_DIR=$(CG_TOP_FLOW) $(CG_TOP_VARS) $(PNR_RUN) checks/floorplan_check.tcl

# Router violations and negative slack of the flow's routed layouts, unless
# signoff/pending lists them as LEVEL_cg-route-drc or LEVEL_cg-route-slack
layout-check-cg: $(CG_PART_FLOW)/6_eco.odb $(CG_TOP_FLOW)/6_eco.odb
	failed=0; \
	for level in fbc_part fbc_top; do \
	  dir=$(CG_DIR)/$${level#fbc_}; drc=$$dir/reports/6_route_drc.rpt; \
	  for mode in func shift; do \
	    [ -s $$dir/reports/6_eco_$$mode.drc.rpt ] && drc=$$dir/reports/6_eco_$$mode.drc.rpt; \
	  done; \
	  timing=$$dir/reports/6_groute.timing.rpt; \
	  if [ ! -f $$drc ] || [ ! -f $$timing ]; then echo "layout-check-cg: $$level has no routed layout"; failed=1; continue; fi; \
	  violations=$$(grep -c "^violation type:" $$drc || true); \
	  slack=$$(awk '/^worst slack (max|min)/ { v = $$4 + 0; if (!seen || v < worst) { worst = v; seen = 1 } } END { if (seen) print worst }' $$timing); \
	  echo "layout-check-cg: $$level $$violations router violations, worst slack $$slack ns ($$timing)"; \
	  if [ -z "$$slack" ]; then echo "layout-check-cg: $$timing holds no slack"; failed=1; fi; \
	  if [ "$$violations" -gt 0 ] && ! grep -q "^$${level}_cg-route-drc " signoff/pending; then failed=1; fi; \
	  if awk -v s="$$slack" 'BEGIN { exit !(s < 0) }' && ! grep -q "^$${level}_cg-route-slack " signoff/pending; then failed=1; fi; \
	done; \
	exit $$failed

.PHONY: early-fbc_part_cg early-fbc_top_cg floorplan-check-cg layout-check-cg

# ------------------------------------------------------------------------------
# Hand-off sets of release 2.1
# ------------------------------------------------------------------------------

# $(call cg_handoff,LEVEL,DIR,TITLE): one level's set from its derivative folder
define cg_handoff
handoff-$(1)_cg: $(2)/7_final.gds $(2)/7_final.v $(2)/views/$(1).lef \
                 $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib) \
                 $(foreach mode,$(VIEW_MODES),$(2)/views/$(1).$(mode).sdc)
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	{ echo "$(3) hand-off views, release 2.1"; \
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

.PHONY: handoff-$(1)_cg
endef

$(eval $(call cg_handoff,fbc_part,$(CG_PART),Partition))
$(eval $(call cg_handoff,fbc_top,$(CG_TOP),Top))

HANDOFF_PART := handoff-fbc_part_cg
HANDOFF_TOP  := handoff-fbc_top_cg

# ------------------------------------------------------------------------------
# Sign-off and continuous integration
# ------------------------------------------------------------------------------

ECO_BUILDS  += $(CG_DIR) $(CG_PART) $(CG_TOP)
ECO_FLOW    += cg-synth fbc_part-cg fbc_top-cg
ECO_CONFIGS += fbc_part_cg fbc_top_cg
ECO_CHECKS  += cg-own-checks cg-gate-sims cg-gate-sims-test cg-gate-mutants-test equiv-fbc_part_cg equiv-fbc_top_cg \
               equiv-cg-rtl cg-mend-tests cg-mend-tests-test

CI_PREP       += $(CG_SRC)/stamp
CI_BENCH_CG   += bench-fbc_top_cg
CI_BUILD_ECO  += cg-synth fbc_part-cg cg-top-route
CI_CHECKS_ECO += layout-check-cg early-fbc_part_cg early-fbc_top_cg floorplan-check-cg sram-clock-test
CI_PROOFS_CG  += equiv-cg-route equiv-cg-rtl cg-mend-tests cg-mend-tests-test

# ------------------------------------------------------------------------------
# Clock gates: flops, placement and enable slack
# ------------------------------------------------------------------------------

# Each functional gate with its flops through the tree, the distance from
# the gate to their centre and their spread, and the enable's clock gating
# check slack, one corner a session. The placed layout is timed with ideal
# clocks, the tree and the final layout with propagated ones.
CG_GATES := build/checks/clock_gates

# $(call cg_gates_run,LEVEL,DIR,STAGE,CORNER,VARIABLES)
define cg_gates_run
	env $(5) FLOW_LEVEL=$(1) FLOW_BUILD_DIR=$(2) GATES_STAGE=$(3) GATES_CORNER=$(4) \
	  GATES_OUT=$(CG_GATES)/$(1).$(3).$(4).tsv $(PNR_RUN) checks/clock_gates.tcl \
	  > $(CG_GATES)/$(1).$(3).$(4).log 2>&1 || { tail -20 $(CG_GATES)/$(1).$(3).$(4).log; exit 1; }
	grep "^clock gates:" $(CG_GATES)/$(1).$(3).$(4).log
	awk -F'\t' 'NR > 1 { n++; if (!min || $$2 < min) min = $$2; if ($$2 > max) max = $$2; if ($$6 > far) far = $$6 } \
	  END { printf "clock gates: %d gates of %d to %d flops, farthest flop centre %.1f um\n", n, min, max, far }' \
	  $(CG_GATES)/$(1).$(3).$(4).tsv
endef

cg-clock-gates: $(CG_PART_FLOW)/5_cts.odb $(CG_TOP_FLOW)/5_cts.odb $(CG_PART)/7_final.odb $(CG_TOP)/7_final.odb
	@mkdir -p $(CG_GATES)
	$(call cg_gates_run,fbc_part,$(CG_PART_FLOW),4_place,slow,)
	$(call cg_gates_run,fbc_part,$(CG_PART_FLOW),5_cts,slow,)
	$(call cg_gates_run,fbc_part,$(CG_PART_FLOW),5_cts,fast,)
	$(call cg_gates_run,fbc_part,$(CG_PART),7_final,slow,GATES_SPEF=$(CG_PART)/reports/7_final_slow.spef)
	$(call cg_gates_run,fbc_part,$(CG_PART),7_final,fast,GATES_SPEF=$(CG_PART)/reports/7_final_fast.spef)
	$(call cg_gates_run,fbc_top,$(CG_TOP_FLOW),4_place,slow,$(CG_TOP_VARS))
	$(call cg_gates_run,fbc_top,$(CG_TOP_FLOW),5_cts,slow,$(CG_TOP_VARS))
	$(call cg_gates_run,fbc_top,$(CG_TOP_FLOW),5_cts,fast,$(CG_TOP_VARS))
	$(call cg_gates_run,fbc_top,$(CG_TOP),7_final,slow,$(CG_TOP_VARS) GATES_SPEF=$(CG_TOP)/reports/7_final_slow.spef)
	$(call cg_gates_run,fbc_top,$(CG_TOP),7_final,fast,$(CG_TOP_VARS) GATES_SPEF=$(CG_TOP)/reports/7_final_fast.spef)

.PHONY: cg-clock-gates

# ------------------------------------------------------------------------------
# Clock gate mutants
# ------------------------------------------------------------------------------

# Every functional gate with its enable held 1, its enable held 0 and its test
# enable held 1, each against the bench's runs in order. The five stagger group
# gates of the test clock controller are left out, because they are not
# functional gates. A mutant that the bench misses runs the same runs again
# with every port compared in every cycle with those of the sources without
# mutants, which the bench cannot do between its strobes. Survivors of both are explained in
# cg/gate_mutants.txt. GATE_MUTANTS picks mutants by number, in a folder of
# their own, and skips the list's check for mutants left out.
CG_MUTANTS       := build/checks/gate_mutants$(if $(GATE_MUTANTS),_picked)
GATE_MUTANT_JOBS ?= 3

# A run's time limit. The bench's own 40 s is too close to the compared runs
# of resets and regs, which take up to 40 s on a loaded machine, and a run
# that hangs is ended by the bench's watchdog anyway.
GATE_MUTANT_SECONDS ?= 150

cg-gate-mutants: $(CG_SRC)/stamp
	python3 checks/gate_mutants.py --design cg/design_top.json --rtl $(CG_SRC)/rtl --except fbc_test_clock.sv \
	  --models "$(KIT_MODELS)" --golden $(CG_SRC)/rtl --compare tests/gate_mutants/fbc_lockstep.sv \
	  --survivors cg/gate_mutants.txt --jobs $(GATE_MUTANT_JOBS) --seconds $(GATE_MUTANT_SECONDS) --out $(CG_MUTANTS) \
	  $(if $(GATE_MUTANTS),--mutants $(GATE_MUTANTS))

# The campaign fails on an unlisted survivor and on a listed one that is caught.
cg-gate-mutants-test:
	sh tests/gate_mutants/unlisted_survivor.sh build/checks/bad_inputs/gate_mutants "$(KIT_MODELS)"

.PHONY: cg-gate-mutants cg-gate-mutants-test

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The README's picture of release 2.1: the merged top, drawn as the earlier
# releases' tops were
fbc_top-cg-picture: flow/fbc_top/gds_picture.py $(CG_TOP)/7_final.gds
	mkdir -p $(CG_TOP)/pictures
	$(PYTHON_EXE) $< $(CG_TOP)/7_final.gds $(CG_TOP)/pictures/fbc_top_gds.png 800

.PHONY: fbc_top-cg-picture

include cg/analysis.mk
