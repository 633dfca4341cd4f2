# HAND-OFF VIEWS
# The views of the final layout for chip integration. A layout built
# elsewhere is read as it stands, without building anything, when
# VIEWS_AFTER is empty: make views FLOW_DIR=... VIEWS_AFTER=
VIEWS_DIR ?= build/views
VIEWS_AFTER ?= final
VIEW_DB = $(FLOW_DIR)/final.odb
VIEW_STEPS := gds netlist spef sdc lib lef scan spares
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
# Each mode at each corner, each in a session of its own, with the clocks
# of the mode's SDC. The ports that a mode only bounds are first traced to
# the clocks that take them, at the slow corner, so that the model times
# them against those clocks and its header gives the block's share of each
# bound.
VIEW_BOUND_CORNER := slow_1p08V_125C

views-lib:
	rm -rf $(VIEWS_DIR)/lib
	mkdir -p $(VIEWS_DIR)/lib
	for mode in $(VIEW_MODES); do \
		python3 scripts/views.py bound-ports $(VIEWS_DIR)/sdc/$(TOP)_$$mode.sdc $(VIEWS_DIR)/lib/$${mode}_bound.tmp \
		&& FLOW_DIR=$(VIEWS_DIR)/lib VIEW_CORNER=$(VIEW_BOUND_CORNER) VIEW_DB=$(VIEW_DB) VIEW_SDC=$(VIEWS_DIR)/sdc/$(TOP)_$$mode.sdc \
			VIEW_SPEF=$(subst %c,$(VIEW_BOUND_CORNER),$(VIEW_SPEF)) VIEW_PORTS=$(VIEWS_DIR)/lib/$${mode}_bound.tmp \
			VIEW_OUT=$(VIEWS_DIR)/lib/$${mode}_bounds.txt \
			$(PNR_RUN) -log $(VIEWS_DIR)/lib/$${mode}_bounds.log scripts/view_bounds.tcl > /dev/null \
		&& $(PNR_LOG_CHECK) $(VIEWS_DIR)/lib/$${mode}_bounds.log \
		&& rm $(VIEWS_DIR)/lib/$${mode}_bound.tmp \
		&& python3 scripts/views.py model-sdc $(VIEWS_DIR)/sdc/$(TOP)_$$mode.sdc $(VIEWS_DIR)/lib/$${mode}_model.sdc \
			--bounds $(VIEWS_DIR)/lib/$${mode}_bounds.txt || exit 1; \
		for corner in $(VIEW_CORNERS); do \
			view=$(VIEWS_DIR)/lib/$(TOP)_$${mode}_$$corner.lib; \
			FLOW_DIR=$(VIEWS_DIR)/lib VIEW_CORNER=$$corner VIEW_DB=$(VIEW_DB) VIEW_SDC=$(VIEWS_DIR)/lib/$${mode}_model.sdc \
				VIEW_SPEF=$(subst %c,$$corner,$(VIEW_SPEF)) VIEW_LIBRARY=$(TOP)_$${mode}_$$corner VIEW_OUT=$$view \
				$(PNR_RUN) -log $(VIEWS_DIR)/lib/$${mode}_$$corner.log scripts/view_liberty.tcl > /dev/null \
			&& $(PNR_LOG_CHECK) $(VIEWS_DIR)/lib/$${mode}_$$corner.log \
			&& python3 scripts/view_liberty_header.py $$view --top $(TOP) --mode $$mode --corner $$corner \
				--sdc $(VIEWS_DIR)/sdc/$(TOP)_$$mode.sdc --bounds $(VIEWS_DIR)/lib/$${mode}_bounds.txt \
				--share-corner $(VIEW_BOUND_CORNER) || exit 1; \
		done; \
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

# SPARE CELLS
# Each spare's lower-left corner and cluster, for a later metal-only fix,
# and the function of those that a fix has wired.
views-spares:
	mkdir -p $(VIEWS_DIR)/spares
	python3 scripts/views.py spares $(FLOW_DIR)/final.def $(VIEWS_DIR)/spares/$(TOP)_spares.csv \
		--summary $(VIEWS_DIR)/spares/$(TOP)_spares.txt $(if $(SPARES_USED),--used $(SPARES_USED))

# OWN CHECK OF THE VIEWS
# The LEF and Liberty read back into the layout and timing tools, against
# the layout and its flat timing, and each SDC read alone in the timer.
TIMER_RUN ?= sta -no_init -no_splash -exit -threads $(THREADS)
VIEWS_CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEWS_CHECK_AFTER ?= views
VIEWS_CHECK = python3 scripts/check_views.py --timer "$(TIMER_RUN)" --layout-tool "$(PNR_RUN)" --timeout $(CHECK_TIMEOUT)

.PHONY: views-check views-bad-input
signoff: views-check
own-bad-inputs: views-bad-input

views-check: $(VIEWS_CHECK_AFTER)
	$(VIEWS_CHECK) $(VIEWS_DIR) --top $(TOP) --layout $(VIEW_DB) --corners $(VIEWS_CHECK_CORNERS) --modes $(VIEW_MODES) \
		--path pass-through 'u_pt.north_stage*' 'u_pt.pt_out*' --work $(CHECK_DIR)/views --figures $(CHECK_DIR)/views.txt

# A miniature of the views with a wrong model, LEF and SDC must be refused.
views-bad-input:
	mkdir -p $(BAD_DIR)
	! $(VIEWS_CHECK) tests/cases/views_bad --top views_bad --layout tests/cases/views_bad/layout.def \
		--corners slow_1p08V_125C --modes func --no-parasitics --work $(BAD_DIR)/views --pending /dev/null \
		> $(BAD_DIR)/views_bad.txt
	grep -q '^FAIL  views-lef-pins  4 signal pins, 2 faults: q on Metal2 north.*rst_n is missing' $(BAD_DIR)/views_bad.txt
	grep -q '^FAIL  views-lef-supply .*VDD is on Metal5' $(BAD_DIR)/views_bad.txt
	grep -q '^FAIL  views-lef-obstructions .*Metal4 is not closed.*1 shapes on TopMetal2' $(BAD_DIR)/views_bad.txt
	grep -q '^FAIL  views-liberty-setup-func-slow_1p08V_125C  .*pessimistic by 1\.725' $(BAD_DIR)/views_bad.txt
	grep -q '^FAIL  views-liberty-hold-func-slow_1p08V_125C  model optimistic by inf' $(BAD_DIR)/views_bad.txt
	grep -q '^FAIL  views-sdc-func .*not found' $(BAD_DIR)/views_bad.txt

# Views of one mode or corner under the name of another, and a capture view
# without its scan_en arcs, made from the views themselves, must be refused
# by the comparison of their arcs. The true fast view of func must pass.
VIEWS_SUBSTITUTES := tests/cases/views_bad_modes/substitutes.tsv

.PHONY: views-bad-modes
signoff: views-bad-modes

views-bad-modes: $(VIEWS_CHECK_AFTER)
	rm -rf $(BAD_DIR)/views_modes
	python3 scripts/view_substitutes.py $(VIEWS_DIR) $(BAD_DIR)/views_modes $(VIEWS_SUBSTITUTES)
	! $(VIEWS_CHECK) $(BAD_DIR)/views_modes --top $(TOP) --layout $(VIEW_DB) --corners $(VIEWS_CHECK_CORNERS) \
		--modes func capture --only liberty --work $(BAD_DIR)/views_modes/work --pending /dev/null > $(BAD_DIR)/views_modes.txt
	grep -q '^FAIL  views-liberty-setup-capture-slow_1p08V_125C  model optimistic by inf' $(BAD_DIR)/views_modes.txt
	grep -q '^FAIL  views-liberty-name-capture-slow_1p08V_125C  .*library $(TOP)_func_slow_1p08V_125C' $(BAD_DIR)/views_modes.txt
	grep -q '^FAIL  views-liberty-setup-func-slow_1p08V_125C  model optimistic by [1-9]' $(BAD_DIR)/views_modes.txt
	grep -q '^FAIL  views-liberty-name-func-slow_1p08V_125C  .*library $(TOP)_func_fast_1p32V_m40C' $(BAD_DIR)/views_modes.txt
	grep -q '^FAIL  views-liberty-bound-capture-fast_1p32V_m40C  .*model optimistic by inf ns at most (scan_en (input)' $(BAD_DIR)/views_modes.txt
	grep -q '^PASS  views-liberty-setup-func-fast_1p32V_m40C ' $(BAD_DIR)/views_modes.txt

# INTEGRATION FIGURES
# The tables of the integration notes come from the views, their check and
# sign-off's report of the same layout, and FIGURES_RUN names that layout.
FIGURES_RUN ?=
FIGURES_NOTES ?= doc/integration.rst
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
FIGURES_CLOCKS := $(CHECK_DIR)/views/clocks/final

.PHONY: views-figures
views-figures:
	mkdir -p $(CHECK_DIR)/views/clocks
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do for mode in $(VIEW_MODES); do \
		FLOW_DIR=$(CHECK_DIR)/views/clocks CLOCK_DB=$(VIEW_DB) CLOCK_MODE=$$mode CLOCK_CORNER=$${corner%%:*} \
			CLOCK_SDC=$(VIEWS_DIR)/sdc/$(TOP)_$$mode.sdc CLOCK_SPEF=$(subst %c,$${corner#*:},$(VIEW_SPEF)) \
			CLOCK_OUT=$(FIGURES_CLOCKS)_$${mode}_$${corner%%:*} \
			timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(FIGURES_CLOCKS)_$${mode}_$${corner%%:*}.log scripts/clock_arrivals.tcl > /dev/null \
			&& $(PNR_LOG_CHECK) $(FIGURES_CLOCKS)_$${mode}_$${corner%%:*}.log || exit 1; \
	done; done
	python3 scripts/integration_figures.py $(FIGURES_NOTES) --run "$(FIGURES_RUN)" --clocks $(FIGURES_CLOCKS) \
		--check $(CHECK_DIR)/views --views $(VIEWS_DIR) --top $(TOP) --signoff $(SIGNOFF_REPORT)
