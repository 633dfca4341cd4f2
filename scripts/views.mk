# HAND-OFF VIEWS
# The views of the final layout for chip integration. A layout built
# elsewhere is read as it stands, without building anything, when
# VIEWS_AFTER is empty: make views FLOW_DIR=... VIEWS_AFTER=
VIEWS_DIR ?= build/views
VIEWS_AFTER ?= final
VIEW_DB = $(FLOW_DIR)/final.odb
VIEW_STEPS := gds netlist spef sdc lib lef scan
VIEW_MODES := func shift capture
VIEW_TIMES := $(VIEWS_DIR)/times.txt

# Sign-off's corners, and the spread of capacitance about the nominal
# extraction that it takes for them from the kit's max and min rules.
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
VIEW_CAPACITANCE := slow_1p08V_125C=1.12 fast_1p32V_m40C=0.88 typ_1p20V_25C=1
VIEW_SPEF = $(VIEWS_DIR)/spef/$(TOP)_%c.spef

.PHONY: views $(addprefix views-,$(VIEW_STEPS))

# Each view is built again on every call, and its wall time is kept.
views: $(VIEWS_AFTER)
	mkdir -p $(VIEWS_DIR)
	: > $(VIEW_TIMES)
	for step in $(VIEW_STEPS); do \
		start=$$(date +%s%N); \
		$(MAKE) --no-print-directory views-$$step || exit 1; \
		echo "$$step $$(( ($$(date +%s%N) - start) / 1000000 ))" >> $(VIEW_TIMES); \
	done
	python3 scripts/views.py manifest $(VIEWS_DIR) $(VIEW_TIMES) --views $(VIEW_STEPS)

# GDS
# The merged and filled layout that sign-off judges.
views-gds:
	mkdir -p $(VIEWS_DIR)/gds
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/gds/$(TOP).gds

# NETLIST
views-netlist:
	mkdir -p $(VIEWS_DIR)/netlist
	FLOW_DIR=$(VIEWS_DIR)/netlist VIEW_DB=$(VIEW_DB) VIEW_OUT=$(VIEWS_DIR)/netlist/$(TOP).v \
		VIEW_OUT_PHYSICAL=$(VIEWS_DIR)/netlist/$(TOP)_physical.v \
		$(PNR_RUN) -log $(VIEWS_DIR)/netlist/netlist.log scripts/view_netlist.tcl > /dev/null
	$(PNR_LOG_CHECK) $(VIEWS_DIR)/netlist/netlist.log

# PARASITICS
views-spef:
	mkdir -p $(VIEWS_DIR)/spef
	FLOW_DIR=$(VIEWS_DIR)/spef RC_DB=$(VIEW_DB) RC_CORNER=typ RC_OUT=$(VIEWS_DIR)/spef/nominal.tmp \
		$(PNR_RUN) -log $(VIEWS_DIR)/spef/extract.log scripts/extract_rc.tcl > /dev/null
	$(PNR_LOG_CHECK) $(VIEWS_DIR)/spef/extract.log
	python3 scripts/views.py spef $(VIEWS_DIR)/spef/nominal.tmp $(VIEW_SPEF) --scale $(VIEW_CAPACITANCE)
	rm $(VIEWS_DIR)/spef/nominal.tmp

# CONSTRAINTS
# Written from the constraints as they stand, one mode a session.
views-sdc:
	mkdir -p $(VIEWS_DIR)/sdc
	for mode in $(VIEW_MODES); do \
		FLOW_DIR=$(VIEWS_DIR)/sdc VIEW_MODE=$$mode VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_OUT=$(VIEWS_DIR)/sdc/$$mode \
			$(PNR_RUN) -log $(VIEWS_DIR)/sdc/$$mode.log scripts/view_sdc.tcl > /dev/null \
			&& $(PNR_LOG_CHECK) $(VIEWS_DIR)/sdc/$$mode.log \
			&& python3 scripts/views.py sdc $(VIEWS_DIR)/sdc/$$mode.raw $(VIEWS_DIR)/sdc/$$mode.reference \
				$(VIEWS_DIR)/sdc/$(TOP)_$$mode.sdc --source constraints/$$mode.sdc || exit 1; \
	done

# LIBERTY
# The functional mode at each corner, each in a session of its own. Test
# modes are given as figures in the integration notes.
views-lib:
	mkdir -p $(VIEWS_DIR)/lib
	python3 scripts/views.py model-sdc $(VIEWS_DIR)/sdc/$(TOP)_func.sdc $(VIEWS_DIR)/lib/func_model.sdc
	for corner in $(VIEW_CORNERS); do \
		FLOW_DIR=$(VIEWS_DIR)/lib VIEW_CORNER=$$corner VIEW_DB=$(VIEW_DB) VIEW_SDC=$(VIEWS_DIR)/lib/func_model.sdc \
			VIEW_SPEF=$(subst %c,$$corner,$(VIEW_SPEF)) VIEW_OUT=$(VIEWS_DIR)/lib/$(TOP)_$$corner.lib \
			$(PNR_RUN) -log $(VIEWS_DIR)/lib/$$corner.log scripts/view_liberty.tcl > /dev/null \
			&& $(PNR_LOG_CHECK) $(VIEWS_DIR)/lib/$$corner.log || exit 1; \
	done

# LEF
views-lef:
	mkdir -p $(VIEWS_DIR)/lef
	FLOW_DIR=$(VIEWS_DIR)/lef VIEW_DB=$(VIEW_DB) VIEW_OUT=$(VIEWS_DIR)/lef/$(TOP).lef \
		$(PNR_RUN) -log $(VIEWS_DIR)/lef/lef.log scripts/view_lef.tcl > /dev/null
	$(PNR_LOG_CHECK) $(VIEWS_DIR)/lef/lef.log

# SCAN DEFINITION
views-scan:
	mkdir -p $(VIEWS_DIR)/scan
	python3 scripts/scan_chains.py $(FLOW_DIR)/final.def \
		--def-out $(VIEWS_DIR)/scan/$(TOP)_scan.def --summary $(VIEWS_DIR)/scan/$(TOP)_scan.txt
