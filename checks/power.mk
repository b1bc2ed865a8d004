# ==============================================================================
# power.mk
# Sign-off power by group and by unit
# ==============================================================================

# Every input is the sign-off run's own, so POWER_SIGNOFF may point at the
# sign-off folder of another build. Only the partition's abstract, which the
# top's layout needs, lies outside that folder.
POWER_DIR          ?= build/power
POWER_SIGNOFF      ?= build/signoff
POWER_RUN_fbc_part ?= fbc_part_eco3
POWER_RUN_fbc_top  ?= fbc_top_eco3
POWER_PART_LEF     ?= build/fbc_part_eco3/views/fbc_part.lef
POWER_THREADS      ?= 1

POWER_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
POWER_CELL_LIB = $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

POWER_LEFS_fbc_part = $(POWER_PLATFORM)/lef/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
                      $(POWER_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
                      $(POWER_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
POWER_LEFS_fbc_top  = $(POWER_LEFS_fbc_part) $(POWER_PART_LEF)

POWER_PARTITION_fbc_top = --partition-summary $(POWER_DIR)/fbc_part/summary.json

# ------------------------------------------------------------------------------
# One level: clock pin run, then the breakdown
# ------------------------------------------------------------------------------

# The sign-off run keeps its macro models beside its power table, with the
# clocked arcs of the SRAM outputs made combinational, and reads them in name
# order after the cell library.
power_run = $(POWER_SIGNOFF)/$(POWER_RUN_$(1))

# $(call POWER_LEVEL,LEVEL)
define POWER_LEVEL
mkdir -p $(POWER_DIR)/$(1)
rm -f $(POWER_DIR)/$(1)/registers.tsv $(POWER_DIR)/$(1).rst
POWER_LEVEL=$(1) POWER_OUT=$(POWER_DIR)/$(1) POWER_LEFS="$(POWER_LEFS_$(1))" \
  POWER_LIBS="$(POWER_CELL_LIB) $(sort $(wildcard $(call power_run,$(1))/power/macro*.lib))" \
  POWER_DEF=$(call power_run,$(1))/layout/final.def \
  POWER_SPEF=$(call power_run,$(1))/parasitics/typ_1p20V_25C.spef \
  POWER_PORTS=$(call power_run,$(1))/power/ports.sdc \
  POWER_ACTIVITY=$(call power_run,$(1))/activity/activity.tcl \
  $(PNR_RUN) checks/power_clock_pins.tcl > $(POWER_DIR)/$(1)/run.log 2>&1 \
  || { rm -f $(POWER_DIR)/$(1)/registers.tsv; tail -20 $(POWER_DIR)/$(1)/run.log; exit 1; }
grep "^power clock pins:" $(POWER_DIR)/$(1)/run.log
python3 checks/power_breakdown.py --level $(1) $(POWER_PARTITION_$(1)) \
  --def $(call power_run,$(1))/layout/final.def $(addprefix --lef ,$(POWER_LEFS_$(1))) \
  --signoff-report $(call power_run,$(1))/report.json --registers $(POWER_DIR)/$(1)/registers.tsv \
  --tool-table $(POWER_DIR)/$(1)/instances.tsv --nets $(POWER_DIR)/$(1)/nets.tsv \
  --summary $(POWER_DIR)/$(1)/summary.json --out $(POWER_DIR)/$(1).rst \
  $(call power_run,$(1))/power/instances.tsv
endef

# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------

# The top counts each partition with the partition's own total, so the
# partition runs first.
power-breakdown: private THREADS = $(POWER_THREADS)
power-breakdown: checks/power_clock_pins.tcl checks/power_breakdown.py
	$(call POWER_LEVEL,fbc_part)
	$(call POWER_LEVEL,fbc_top)

.PHONY: power-breakdown

# ------------------------------------------------------------------------------
# Clock gating estimate
# ------------------------------------------------------------------------------

# Register groups of the workload run that load in under half of their
# edges, each behind one clock gate, with the clock pin figures of the
# breakdown. The ERR_SAT flop of ECO 3 is a spare in the final netlist.
POWER_GATING = python3 checks/power_gating.py --lib $(POWER_CELL_LIB) --counts

power-gating: checks/power_gating.py
	@test -f $(POWER_DIR)/fbc_part/registers.tsv -a -f $(POWER_DIR)/fbc_top/registers.tsv \
	  || { echo "power-gating: run make power-breakdown first"; exit 1; }
	@test -f $(ACTIVITY_DIR)/part.counts -a -f $(ACTIVITY_DIR)/top.counts \
	  || { echo "power-gating: run make power-activity first"; exit 1; }
	$(POWER_GATING) $(ACTIVITY_DIR)/part.counts --level fbc_part --probe fbc_tb.dut.u_part0.u_activity_probe \
	  --groups $(ACTIVITY_DIR)/fbc_part.groups.json --record $(ECO3_DIR)/part/synth/registers.tsv \
	  --clock-pins $(POWER_DIR)/fbc_part/registers.tsv --moved 'u_regs.status[5]$$_DFF_PP0_=spare_c03_sdfrbpq_0' \
	  > $(POWER_DIR)/fbc_part.gating.rst || { cat $(POWER_DIR)/fbc_part.gating.rst; exit 1; }
	cat $(POWER_DIR)/fbc_part.gating.rst
	$(POWER_GATING) $(ACTIVITY_DIR)/top.counts --level fbc_top --probe fbc_tb.dut.u_activity_probe \
	  --groups $(ACTIVITY_DIR)/fbc_top.groups.json --record $(ECO3_DIR)/top/synth/registers.tsv \
	  --clock-pins $(POWER_DIR)/fbc_top/registers.tsv \
	  > $(POWER_DIR)/fbc_top.gating.rst || { cat $(POWER_DIR)/fbc_top.gating.rst; exit 1; }
	cat $(POWER_DIR)/fbc_top.gating.rst

.PHONY: power-gating
