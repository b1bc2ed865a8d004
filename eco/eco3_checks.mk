# ==============================================================================
# eco3_checks.mk
# ECO 3 netlists outside the fix, spares left
# ==============================================================================

# These checks read the ECO 3 and ECO 2 layouts as they stand, which make
# fbc_part-eco3 and fbc_top-eco3 build. A missing file fails the check.
ECO3_CUT := checks/eco_cut.py

# ------------------------------------------------------------------------------
# Netlists outside the fix
# ------------------------------------------------------------------------------

# Each ECO 3 netlist against its ECO 2 start, with the plan's register pins
# and the spare flip-flops it uses tied low in both
equiv-fbc_part_eco3-netlists: $(ECO3_CUT) eco/eco3/fix_fbc_part.tsv $(ECO2_PART)/7_final.v $(ECO3_PART)/7_final.v
	python3 $(ECO3_CUT) fbc_part eco/eco3/fix_fbc_part.tsv $(ECO2_PART)/7_final.v $(ECO3_PART)/7_final.v \
	  $(ECO3_PART)/equiv_cut --prove "$(EQUIV_NETLISTS_RUN)"

equiv-fbc_top_eco3-netlists: $(ECO3_CUT) eco/eco3/fix_fbc_top.tsv $(ECO2_TOP)/7_final.v $(ECO3_TOP)/7_final.v \
                             $(ECO3_PART)/7_final.v
	python3 $(ECO3_CUT) fbc_top eco/eco3/fix_fbc_top.tsv $(ECO2_TOP)/7_final.v $(ECO3_TOP)/7_final.v \
	  $(ECO3_TOP)/equiv_cut --prove "$(EQUIV_NETLISTS_RUN)" --part $(ECO3_PART)/7_final.v

equiv-eco3-netlists: equiv-fbc_part_eco3-netlists equiv-fbc_top_eco3-netlists

# One design gate changed outside the fix must be proved different.
eco3-netlists-test: $(ECO3_CUT) $(ECO2_PART)/7_final.v $(ECO3_PART)/7_final.v $(ECO2_TOP)/7_final.v \
                    $(ECO3_TOP)/7_final.v
	EQUIV_NETLISTS_RUN="$(EQUIV_NETLISTS_RUN)" sh tests/equiv_netlists/eco3_extra_gate.sh \
	  build/checks/bad_inputs/equiv_netlists

.PHONY: equiv-fbc_part_eco3-netlists equiv-fbc_top_eco3-netlists equiv-eco3-netlists eco3-netlists-test

# ------------------------------------------------------------------------------
# Spare cover after the fix
# ------------------------------------------------------------------------------

# The spares that the fix connects are left out. Each cell type must still
# reach every logic point, while the cover by whole clusters is only
# reported. Both levels are judged before the result is given, and a level
# that fails passes only as a miss that signoff/pending lists as
# LEVEL_eco3-spare-cover.
ECO3_SPARES := build/checks/spares_eco3

eco3-spare-check: $(ECO3_PART)/7_final.def $(ECO3_TOP)/7_final.def $(ECO3_PART)/views/fbc_part.lef \
                  eco/eco3/fix_fbc_part.tsv eco/eco3/fix_fbc_top.tsv
	@mkdir -p $(ECO3_SPARES)
	failed=""; \
	python3 flow/common/spare_plan.py fbc_part $(ECO3_PART)/7_final.def --check eco/eco2/spares_fbc_part.tsv \
	  --used eco/eco3/fix_fbc_part.tsv > $(ECO3_SPARES)/fbc_part.txt 2>&1 || failed="$$failed fbc_part"; \
	cat $(ECO3_SPARES)/fbc_part.txt; \
	PART_VIEW_DIR=$(ECO3_PART)/views python3 flow/common/spare_plan.py fbc_top $(ECO3_TOP)/7_final.def \
	  --check eco/eco2/spares_fbc_top.tsv --used eco/eco3/fix_fbc_top.tsv > $(ECO3_SPARES)/fbc_top.txt 2>&1 \
	  || failed="$$failed fbc_top"; \
	cat $(ECO3_SPARES)/fbc_top.txt; \
	missed=""; \
	for level in fbc_part fbc_top; do \
	  listed=$$(grep -c "^$${level}_eco3-spare-cover " signoff/pending || true); \
	  case " $$failed " in \
	    *" $$level "*) [ "$$listed" -gt 0 ] && { missed="$$missed $$level"; failed=$$(echo " $$failed " | sed "s/ $$level / /"); } ;; \
	    *) [ "$$listed" -gt 0 ] && { echo "eco3-spare-check: $$level passes, so its row in signoff/pending must go"; failed="$$failed $$level"; } ;; \
	  esac; \
	done; \
	failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "eco3-spare-check: FAIL $$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "eco3-spare-check: listed miss in signoff/pending:$$missed"; exit 0; fi; \
	echo "eco3-spare-check: PASS"

# The check fails when every spare of one type in a region is marked used
eco3-spare-test: $(ECO3_PART)/7_final.def $(ECO3_TOP)/7_final.def $(ECO3_PART)/views/fbc_part.lef
	sh tests/spare_plan/eco3_used_all.sh build/checks/bad_inputs/spare_plan

.PHONY: eco3-spare-check eco3-spare-test

# ------------------------------------------------------------------------------
# Sign-off and continuous integration
# ------------------------------------------------------------------------------

ECO_CHECKS     += equiv-eco3-netlists eco3-spare-check
CI_PROOFS_ECO3 += equiv-eco3-netlists eco3-netlists-test
CI_CHECKS_ECO  += eco3-spare-test
