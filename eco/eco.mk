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
