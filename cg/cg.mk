# ==============================================================================
# cg.mk
# Release 2.0: sources of the clock-gated derivative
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
CG_PATCHES := $(addprefix cg/,rtl.patch model.patch bench.patch)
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
