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
