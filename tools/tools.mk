# ==============================================================================
# tools.mk
# Tool names and command lines of the flow
# ==============================================================================

THREADS ?= 4

SYNTH = gatesyn
PNR   = laypnr
SIM   = poppy
EQUIV = eqcheck

# ------------------------------------------------------------------------------
# Tool check
# ------------------------------------------------------------------------------

tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not on the path"; exit 1; }; \
	done
	$(SYNTH) --version
	$(PNR) --version
	$(SIM) --version
	$(EQUIV) --version

.PHONY: tools-check

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call SYNTH_LEVEL,LEVEL,OUT_DIR,SOURCES): netlist, reports and unit counts
define SYNTH_LEVEL
THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
  || { tail -40 $(2)/synth.log; exit 1; }
grep -E "FLOW-04[06]" $(2)/synth.log || true
grep "PROOF-001.*self-check: proved" $(2)/synth.log \
  || { echo "synthesis: the netlist was not proved against the design as read"; exit 1; }
endef

# The kit's cell and SRAM models declare what the RTL instantiates.
KIT_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# $(SYNTH_LINT) TOP SOURCES...
SYNTH_LINT = $(SYNTH) lint --threads $(THREADS) $(addprefix --ours ,$(KIT_MODELS)) --top

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# $(PNR_RUN) SCRIPT, with the stage's variables in the environment
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -no_init -exit

# Options of the router's own tree builder for a level, passed to the clock
# tree stage as PNR_CTS_ARGS: the top's tree is held to 0.15 ns of skew.
PNR_CTS_ARGS_fbc_top = -max_skew 0.15

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(SIM_RUN) --top TB SOURCES... +PLUSARGS
SIM_RUN      = $(SIM) sim --threads $(THREADS)

# $(SIM_VERILATE) with Verilator's options
SIM_VERILATE = $(SIM) verilate

# Command templates of the project's own checks, filled in by checks/sim_run.tcl.
# The kit's models run in their functional form and netlists without timing.
SIM_CHECK        = $(SIM_RUN) --top %TOP% -f %FILES% -nospecify +define+FUNCTIONAL
SIM_RANDOM_START = --two-state=random:%SEED% --two-state-module %MODULE%

export SIM_CHECK SIM_RANDOM_START

# Command templates of the clock gate mutant campaign, filled in by
# checks/gate_mutants.py: one build of the bench in the simulator's Verilator
# front end, as sign-off builds it, then one run for each mutant and plusarg set.
GATE_MUTANT_BUILD = $(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --x-initial unique --x-assign unique -j $(THREADS) --Mdir %DIR% --top-module %TOP% -o %TOP% -f %FILES%
GATE_MUTANT_RUN   = %DIR%/%TOP% +verilator+seed+1

export GATE_MUTANT_BUILD GATE_MUTANT_RUN

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# $(EQUIV_RUN) LEVEL NETLIST: reference from the RTL, then the proof
EQUIV_RUN = THREADS=$(THREADS) sh tools/equiv.sh

# $(EQUIV_NETLISTS_RUN) LEVEL GOLDEN CANDIDATE WORK_DIR: a changed netlist
# against the released one, registers paired by name
EQUIV_NETLISTS_RUN = THREADS=$(THREADS) sh tools/equiv_netlists.sh
