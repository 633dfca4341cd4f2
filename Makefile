include tools/tools.mk

TOP := madura_ldec
THREADS ?= 4
DESIGN ?= design.json
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
EQUIV_DIR ?= $(FLOW_DIR)/equivalence
SIGNOFF_CONFIG := signoff/madura_ldec.toml

RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/views.tcl $(CONSTRAINTS)
NETLIST := $(SYNTH_DIR)/$(TOP).v
STAMP = python3 scripts/stamp.py

export FLOW_DIR TOP THREADS
export NETLIST := $(NETLIST)
export SDC := constraints/func.sdc
export DESIGN

.PHONY: all synth floorplan pdn place test ci early eqcheck model signoff design-check floorplan-check bad-inputs front-end clean FORCE
all: place

# DESIGN LIST
design.json: scripts/design_json.py $(RTL)
	python3 scripts/design_json.py

design-check:
	python3 scripts/design_json.py --check

# SYNTHESIS
# Each step runs again only when the content of its inputs changes.
$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(DESIGN) $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))") \
		tools/synth.tcl $(CONSTRAINTS)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN) $(DESIGN) $(SYNTH_DIR) $(SYNTH_PARAMETERS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_LOG_CHECK) $(SYNTH_DIR)/synth.log
	@grep '^CELLS' $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# FLOORPLAN, POWER GRID, PLACEMENT
$(FLOW_DIR)/floorplan.sha: $(NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_DIR)/inputs.sha flow/floorplan.tcl $(FLOW_COMMON)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(PNR_RUN) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/pdn.sha: $(FLOW_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.sha flow/pdn.tcl $(FLOW_COMMON)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha
	$(PNR_RUN) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/pdn.sha flow/place.tcl $(FLOW_COMMON)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha
	$(PNR_RUN) -log $(FLOW_DIR)/place.log flow/place.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/place.log

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# CHECKS
early: $(FLOW_DIR)/place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

eqcheck: $(FLOW_DIR)/place.odb
	bash tools/equivalence.sh $(SYNTH_DIR) $(FLOW_DIR)/place.v $(EQUIV_DIR)

# Scan chains are stitched in a later step, so the chain check waits.
floorplan-check: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py --before-scan $(FLOW_DIR)/place.def

# CHECKS OF THE CHECKS
# Each bad input in tests/cases must be refused.
bad-inputs: $(NETLIST)
	python3 scripts/check_floorplan.py --only pins --expect-fail tests/cases/pin_on_wrong_edge.def
	mkdir -p $(FLOW_DIR)/bad
	-FLOW_DIR=$(FLOW_DIR)/bad SDC=tests/cases/unmatched_constraint.sdc \
		$(PNR_RUN) -log $(FLOW_DIR)/bad/floorplan.log flow/floorplan.tcl > /dev/null 2>&1
	! $(PNR_LOG_CHECK) $(FLOW_DIR)/bad/floorplan.log > $(FLOW_DIR)/bad/check.txt 2>&1
	grep no_such_port $(FLOW_DIR)/bad/check.txt

front-end:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench

# CI runs this with make -k, so that every part reports.
test: design-check front-end place eqcheck early floorplan-check bad-inputs

ci:
	$(MAKE) -k test

# PROTOCOL MODELS
model:
	bash protocol/run.sh

# SIGN-OFF
signoff: place
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sha $(FLOW_DIR)/*.log $(FLOW_DIR)/reports $(EQUIV_DIR)

# OWN CHECKS
include scripts/checks.mk
