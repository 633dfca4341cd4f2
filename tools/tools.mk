# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR ?= laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# SIMULATION
SIM ?= poppy
SIM_RUN = $(SIM) sim

# EQUIVALENCE
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --config

# LOG CHECKS
SYNTH_LOG_CHECK = python3 tools/check_log.py synthesis
PNR_LOG_CHECK = python3 tools/check_log.py layout
