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
