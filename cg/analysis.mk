# ==============================================================================
# analysis.mk
# Overflow and clock gate studies of release 2.0
# ==============================================================================

# ------------------------------------------------------------------------------
# Global-route overflow of the partition
# ------------------------------------------------------------------------------

# Global routing of the post-CTS partition as the flow runs it, with its
# congestion report, the routes of each net and a survey of what lies under
# each overflow edge against release 1.4's partition at the same place. The
# Metal2 trial counts that layer at 45% instead of 40%. Nothing is saved to
# the flow's folders.
CG_OVERFLOW := build/checks/overflow

# $(call overflow_route,BUILD_DIR,NAME,VARIANT[,TRIAL])
define overflow_route
	FLOW_LEVEL=fbc_part FLOW_BUILD_DIR=$(1) FLOW_VARIANT=$(3) ANALYSIS_OUT=$(CG_OVERFLOW)/$(2) \
	  ROUTE_TRIAL=$(4) $(PNR_RUN) cg/analysis/overflow_edges.tcl > $(CG_OVERFLOW)/$(2).log 2>&1 \
	  || { tail -20 $(CG_OVERFLOW)/$(2).log; exit 1; }
	grep -E "GRT-9010|^Total " $(CG_OVERFLOW)/$(2).log | sed "s/^/$(2): /"
endef

# $(call overflow_dump,DATABASE,NAME)
define overflow_dump
	DUMP_DB=$(1) DUMP_OUT=$(CG_OVERFLOW)/$(2) $(PNR_RUN) cg/analysis/dump_layout.tcl \
	  > $(CG_OVERFLOW)/$(2).dump.log 2>&1 || { tail -20 $(CG_OVERFLOW)/$(2).dump.log; exit 1; }
endef

cg-overflow: $(CG_PART_FLOW)/5_cts.odb build/fbc_part/5_cts.odb
	rm -rf $(CG_OVERFLOW)
	mkdir -p $(CG_OVERFLOW)
	$(call overflow_route,$(CG_PART_FLOW),cg_base,cg)
	$(call overflow_route,build/fbc_part,rel14_base,)
	$(call overflow_route,$(CG_PART_FLOW),cg_metal2,cg,cg/analysis/trial_metal2_adjust.tcl)
	$(call overflow_dump,$(CG_PART_FLOW)/5_cts.odb,cg_5_cts)
	$(call overflow_dump,build/fbc_part/5_cts.odb,rel14_5_cts)
	python3 cg/analysis/overflow_survey.py --report $(CG_OVERFLOW)/cg_base.congestion.rpt \
	  --layout $(CG_OVERFLOW)/cg_5_cts --segments $(CG_OVERFLOW)/cg_base.segments.txt \
	  --reference $(CG_OVERFLOW)/rel14_5_cts --reference-segments $(CG_OVERFLOW)/rel14_base.segments.txt \
	  --window 20 --out $(CG_OVERFLOW)/edges
	$(PYTHON_EXE) cg/analysis/congestion_picture.py --segments $(CG_OVERFLOW)/cg_base.segments.txt \
	  --layout $(CG_OVERFLOW)/cg_5_cts --report $(CG_OVERFLOW)/cg_base.congestion.rpt \
	  --title "Release 2.0 partition after the tree, global route: overflow edges E1 to E7 in magenta, clock gates white" \
	  --out $(CG_OVERFLOW)/fbc_part_cg_metal2_demand.png

.PHONY: cg-overflow

# ------------------------------------------------------------------------------
# Clock gates from placement to the final layout
# ------------------------------------------------------------------------------

# Each gate's distance to its flops' centre and its enable slack at the
# placed layout, after the tree and at the final layout, slow corner, with
# the worst enable path of each gate split into launch latency, gate latency
# and data path.
CG_GATE_STAGES := build/checks/gate_stages

# $(call gate_stage,LEVEL,DIR,STAGE[,VARIABLES])
define gate_stage
	env $(4) FLOW_LEVEL=$(1) FLOW_BUILD_DIR=$(2) FLOW_VARIANT=cg GATES_STAGE=$(3) GATES_CORNER=slow \
	  GATES_OUT=$(CG_GATE_STAGES)/$(1).$(3).slow $(PNR_RUN) cg/analysis/gate_enable.tcl \
	  > $(CG_GATE_STAGES)/$(1).$(3).log 2>&1 || { tail -20 $(CG_GATE_STAGES)/$(1).$(3).log; exit 1; }
endef

CG_GATE_TOP_VIEWS := PART_VIEW_DIR=$(CG_PART)/views PART_BUILD_DIR=$(CG_PART)

cg-gate-stages: $(CG_PART_FLOW)/4_place.odb $(CG_PART_FLOW)/5_cts.odb $(CG_PART)/7_final.odb \
                $(CG_TOP_FLOW)/4_place.odb $(CG_TOP_FLOW)/5_cts.odb $(CG_TOP)/7_final.odb
	rm -rf $(CG_GATE_STAGES)
	mkdir -p $(CG_GATE_STAGES)
	$(call gate_stage,fbc_part,$(CG_PART_FLOW),4_place)
	$(call gate_stage,fbc_part,$(CG_PART_FLOW),5_cts)
	$(call gate_stage,fbc_part,$(CG_PART),7_final,GATES_SPEF=$(CG_PART)/reports/7_final_slow.spef)
	$(call gate_stage,fbc_top,$(CG_TOP_FLOW),4_place,$(CG_GATE_TOP_VIEWS))
	$(call gate_stage,fbc_top,$(CG_TOP_FLOW),5_cts,$(CG_GATE_TOP_VIEWS))
	$(call gate_stage,fbc_top,$(CG_TOP),7_final,$(CG_GATE_TOP_VIEWS) GATES_SPEF=$(CG_TOP)/reports/7_final_slow.spef)
	python3 cg/analysis/gate_summary.py --dir $(CG_GATE_STAGES) --out $(CG_GATE_STAGES)/summary

.PHONY: cg-gate-stages
