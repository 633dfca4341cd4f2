# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_RUN = THREADS=$(LAYOUT_THREADS) $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR ?= laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(LAYOUT_THREADS)

# Layout steps whose options are the layout tool's own
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# A timing session that runs beside others keeps to one thread.
PNR_SESSION_RUN = $(PNR) -exit -no_splash -threads 1

# SIMULATION
SIM ?= poppy
SIM_RUN = $(SIM) sim

# One RTL bench run: $(SIM_BENCH) TOP FILELIST LOG PLUSARG...
SIM_BENCH = SIM_RUN="$(SIM_RUN)" bash tools/simulate.sh rtl

# EQUIVALENCE
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --config

# LOG CHECKS
SYNTH_LOG_CHECK = python3 tools/check_log.py synthesis
PNR_LOG_CHECK = python3 tools/check_log.py layout

# The proof names the first output that differs: $(call EQUIV_DIFFERS_AT,PORT,LOG)
EQUIV_DIFFERS_AT = grep -q 'Found difference for PO: $(1)' $(2)
