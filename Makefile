include tools/tools.mk

TOP := madura_ldec
THREADS ?= 4

# Synthesis and layout run on a fixed thread count, whatever THREADS gives
# sign-off and the checks, so that a rebuild repeats the masks exactly.
LAYOUT_THREADS := 8
DESIGN ?= design.json
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
EQUIV_DIR ?= $(FLOW_DIR)/equivalence
SIGNOFF_CONFIG := signoff/madura_ldec.toml

RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/views.tcl flow/scan.tcl flow/sram_reads.tcl flow/hold_reading.tcl $(LAYOUT_HOOKS) \
	scripts/hold_reading.py $(CONSTRAINTS)
NETLIST := $(SYNTH_DIR)/$(TOP).v
STAMP = python3 scripts/stamp.py
MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['macros']))")
PYTHON_EXE ?= python3

export FLOW_DIR TOP THREADS
export NETLIST := $(NETLIST)
export SDC := constraints/func.sdc
export DESIGN

BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(entry.split()[0].split('=')[1] for entry in json.load(open('$(DESIGN)'))['bench']['plusargs']))")

.PHONY: all synth floorplan pdn place cts grt route eco final picture unit-picture paths read-paths hold-cells hold-cells-bad-input hold-reading hold-reading-bad-input flow-reading hold-margins hold-margins-bad-input power-units test ci early equivalence model mutants signoff signoff-run design-check floorplan-check bad-inputs front-end clean FORCE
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
	@$(STAMP) $@ $(SYNTH_DIR)/inputs.sha flow/floorplan.tcl flow/spares.tcl scripts/spare_cover.py $(FLOW_COMMON)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(PNR_RUN) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/pdn.sha: $(FLOW_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.sha flow/pdn.tcl $(FLOW_COMMON)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha
	$(PNR_RUN) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/pdn.log

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/pdn.sha flow/place.tcl flow/setup_faults.tcl $(FLOW_COMMON)

# The layout tool writes no scan chains into a DEF, so the chains traced
# in its netlist are added.
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha
	$(PNR_RUN) -log $(FLOW_DIR)/place.log flow/place.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/place.log
	python3 scripts/scan_chains.py $(FLOW_DIR)/place.def --insert

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# CLOCK TREES
# The trees are built in a session of their own, which reads the modes as
# the placement does, and repaired in the next.
$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/place.sha flow/cts.tcl flow/cts_repair.tcl $(FLOW_COMMON)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha
	$(PNR_RUN) -log $(FLOW_DIR)/cts_tree.log flow/cts.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/cts_tree.log
	$(PNR_RUN) -log $(FLOW_DIR)/cts.log flow/cts_repair.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/cts.log

# Skew and insertion over every sink of a domain, gated and free-running
# together, are checked on the placed tree before any routing starts.
$(FLOW_DIR)/cts.checked: $(FLOW_DIR)/cts.odb
	$(MAKE) --no-print-directory clock-tree CHECK_STAGE=cts CHECK_DIR=$(FLOW_DIR)/cts_checks
	touch $@

cts: $(FLOW_DIR)/cts.checked

# GLOBAL ROUTE, DETAILED ROUTE
$(FLOW_DIR)/grt.sha: $(FLOW_DIR)/cts.checked FORCE
	@$(STAMP) $@ $(FLOW_DIR)/cts.sha flow/grt.tcl $(FLOW_COMMON)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.sha
	$(PNR_RUN) -log $(FLOW_DIR)/grt.log flow/grt.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/grt.log

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/grt.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/grt.sha flow/route.tcl $(FLOW_COMMON)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sha
	$(PNR_RUN) -log $(FLOW_DIR)/route.log flow/route.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/route.log

grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb

# ECO
# The last violations are repaired on the routed database, timed on its
# extracted wires.
$(FLOW_DIR)/eco.sha: $(FLOW_DIR)/route.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/route.sha flow/extract.tcl flow/eco.tcl $(FLOW_COMMON)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sha
	EXTRACT_DB=$(FLOW_DIR)/route.odb EXTRACT_SPEF=$(FLOW_DIR)/route.spef \
		$(PNR_RUN) -log $(FLOW_DIR)/route_extract.log flow/extract.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/route_extract.log
	$(PNR_RUN) -log $(FLOW_DIR)/eco.log flow/eco.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/eco.log

eco: $(FLOW_DIR)/eco.odb

# HOLD READING
# Called by each stage just before its hold repair, on the database and
# parasitics that the stage wrote: one session a mode and corner, then the
# comparison with the stage's own reports.
HOLD_READING_SCENES = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

hold-reading:
	@test -d "$(HOLD_READING_DIR)/flow" -a -f "$(HOLD_READING_DB)" || \
		{ echo "hold reading: FAIL no reports in $(HOLD_READING_DIR) or no database $(HOLD_READING_DB)"; exit 1; }
	mkdir -p $(HOLD_READING_DIR)/single
	printf '%s\n' $(HOLD_READING_SCENES) | xargs -P 6 -I {} sh -c \
		'HOLD_READING_MODE=$$(echo {} | cut -d_ -f1) HOLD_READING_CORNER=$$(echo {} | cut -d_ -f2) \
		HOLD_READING_DB=$(HOLD_READING_DB) HOLD_READING_SPEF=$(HOLD_READING_SPEF) HOLD_READING_DIR=$(HOLD_READING_DIR) \
		timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(HOLD_READING_DIR)/single_{}.log flow/hold_reading.tcl > /dev/null \
		&& $(PNR_LOG_CHECK) $(HOLD_READING_DIR)/single_{}.log'
	python3 scripts/hold_reading.py compare $(HOLD_READING_DIR)

# The final layout as the ECO stage reads it, on sign-off's parasitics,
# against sign-off's own hold slack at every endpoint.
FLOW_READING_DIR ?= build/flow_reading

flow-reading:
	@for file in $(FLOW_DIR)/final.odb $(HOLD_CELLS_SPEF_DIR) $(HOLD_CELLS_TIMING); do \
		test -e $$file || { echo "flow reading: FAIL $$file does not exist"; exit 1; }; done
	rm -rf $(FLOW_READING_DIR)
	mkdir -p $(FLOW_READING_DIR)
	HOLD_READING_MODE=flow HOLD_READING_DB=$(FLOW_DIR)/final.odb HOLD_READING_SPEF=$(HOLD_CELLS_SPEF_DIR)/@LIBCORNER@.spef \
		HOLD_READING_DIR=$(FLOW_READING_DIR) \
		timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(FLOW_READING_DIR)/flow.log flow/hold_reading.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_READING_DIR)/flow.log
	python3 scripts/hold_reading.py signoff $(FLOW_READING_DIR) --timing $(HOLD_CELLS_TIMING) \
		--out $(FLOW_READING_DIR)/summary.txt

signoff: flow-reading
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
flow-reading: | signoff-run
endif

# The 2.0 flow's reading at the tree stage is refused: its capture budgets
# count from a register that scan_clk does not reach in capture, which
# reads the pass-through and AHB inputs 0.9 to 1.9 ns pessimistic (reported)
# and the pt_out outputs 1.0 to 2.0 ns optimistic. A reading made 11 ps
# optimistic at one register is refused, and so is a report with a line
# cut short.
hold-reading-bad-input:
	rm -rf build/hold_reading_bad
	mkdir -p build/hold_reading_bad
	! python3 scripts/hold_reading.py compare tests/cases/hold_reading_2.0 > build/hold_reading_bad/reading_2.0.txt
	grep -E '^  u_pt +[0-9]+  worst -1\.90' build/hold_reading_bad/reading_2.0.txt
	grep -E '^  u_regs +[0-9]+  worst -0\.93' build/hold_reading_bad/reading_2.0.txt
	grep '^hold reading: FAIL capture_slow reads 8 endpoints optimistic, worst +1.9852 ns at pt_out' \
		build/hold_reading_bad/reading_2.0.txt
	! python3 scripts/hold_reading.py compare tests/cases/hold_reading_optimistic \
		> build/hold_reading_bad/optimistic.txt
	grep '^hold reading: FAIL capture_fast reads 1 endpoints optimistic, worst +0.0110 ns' build/hold_reading_bad/optimistic.txt
	! python3 scripts/hold_reading.py compare tests/cases/hold_reading_cut_line \
		> build/hold_reading_bad/cut_line.txt
	grep '^hold reading: FAIL .*: cannot read the line' build/hold_reading_bad/cut_line.txt

# FINAL DATABASE, NETLIST AND GDS
$(FLOW_DIR)/final.sha: $(FLOW_DIR)/eco.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/eco.sha flow/final.tcl $(FLOW_COMMON)

# The scan definition for hand-off is written beside the final netlist.
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha
	$(PNR_RUN) -log $(FLOW_DIR)/final.log flow/final.tcl > /dev/null
	$(PNR_LOG_CHECK) $(FLOW_DIR)/final.log
	python3 scripts/scan_chains.py $(FLOW_DIR)/final.def --insert \
		--def-out $(FLOW_DIR)/scan_chains.def --summary $(FLOW_DIR)/scan_chains.txt

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py $(FLOW_DIR)/final.def $@ --macros $(MACROS)

final: $(FLOW_DIR)/final.gds

# The picture in the documents is drawn from the routed GDS.
picture: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_DIR)/final.gds doc/layout.png

# The unit picture and the worst paths read the final layout as it stands
# and start no build.
UNIT_PICTURE_DEF ?= $(FLOW_DIR)/final.def

unit-picture:
	@test -f $(UNIT_PICTURE_DEF) || { echo "unit picture: $(UNIT_PICTURE_DEF) does not exist"; exit 1; }
	$(PYTHON_EXE) scripts/unit_picture.py $(UNIT_PICTURE_DEF) doc/layout_units.png --macros $(MACROS)

# WORST PATHS
# Timed on the sign-off's extracted parasitics, one mode and corner a
# session, into an rst fragment for the run record.
PATHS_DIR ?= build/paths
PATHS_DB ?= $(FLOW_DIR)/final.odb
PATHS_SPEF_DIR ?= build/signoff/$(TOP)/parasitics

paths:
	@test -f $(PATHS_DB) || { echo "paths: $(PATHS_DB) does not exist"; exit 1; }
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	for corner in $(CHECK_CORNERS); do \
		for mode in $(CHECK_MODES); do \
			FLOW_DIR=$(PATHS_DIR) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DB=$(PATHS_DB) \
				PATHS_SPEF_DIR=$(PATHS_SPEF_DIR) PATHS_OUT=$(PATHS_DIR)/$$corner \
				timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(PATHS_DIR)/$${mode}_$$corner.log scripts/worst_paths.tcl > /dev/null \
				&& $(PNR_LOG_CHECK) $(PATHS_DIR)/$${mode}_$$corner.log || exit 1; \
		done; \
	done
	python3 scripts/worst_paths.py $(PATHS_DIR) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
		--out $(PATHS_DIR)/worst_paths.rst

# SOFT AND RXBUF READ PATHS
# Every read path at placement, after the tree and final, split into clock
# latencies, macro, wire and setup, in func at the slow corner.
READ_PATHS_DIR ?= build/read_paths
READ_PATHS_SPEF ?= build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef

read-paths:
	@for stage in place cts final; do test -f $(FLOW_DIR)/$$stage.odb || { echo "read paths: $(FLOW_DIR)/$$stage.odb does not exist"; exit 1; }; done
	rm -rf $(READ_PATHS_DIR)
	mkdir -p $(READ_PATHS_DIR)
	for stage in place cts final; do \
		FLOW_DIR=$(READ_PATHS_DIR) READ_STAGE=$$stage READ_DB=$(FLOW_DIR)/$$stage.odb READ_SPEF=$(READ_PATHS_SPEF) \
			READ_OUT=$(READ_PATHS_DIR)/$$stage \
			timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(READ_PATHS_DIR)/$$stage.log scripts/read_paths.tcl > /dev/null \
			&& $(PNR_LOG_CHECK) $(READ_PATHS_DIR)/$$stage.log || exit 1; \
	done
	python3 scripts/read_paths.py $(READ_PATHS_DIR) --out $(READ_PATHS_DIR)/read_paths.rst

# HOLD CELLS
# Every delay cell and hold buffer of the final layout, classed by the
# endpoints of the hold paths through it. Each class is timed without its
# cells on sign-off's parasitics, with the other hold cells in place and
# again with every hold buffer out, and each cell is timed alone, one mode
# and corner a session. A last session times the classes as the flow's
# hold repair sees them. The sessions run THREADS at a time, one thread
# each. Then the cells of each class are taken out one by one and kept out
# where the class still holds the margin in all six sessions. These six
# run at once, whatever THREADS, because each step waits for all of them.
HOLD_CELLS_DIR ?= build/hold_cells
HOLD_CELLS_DB ?= $(FLOW_DIR)/final.odb
HOLD_CELLS_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
HOLD_CELLS_TIMING ?= build/signoff/$(TOP)/timing
HOLD_SPEF_slow := slow_1p08V_125C
HOLD_SPEF_fast := fast_1p32V_m40C
HOLD_SESSIONS = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(mode)_$(corner)))
HOLD_CELLS_SESSION = FLOW_DIR=$(HOLD_CELLS_DIR) HOLD_DB=$(HOLD_CELLS_DB) HOLD_SPEF_DIR=$(HOLD_CELLS_SPEF_DIR) \
	HOLD_OUT=$(HOLD_CELLS_DIR) HOLD_CLASSES=$(HOLD_CELLS_DIR)/classes.tsv HOLD_FRAGMENTS=$(HOLD_CELLS_DIR)/fragments

# $(call HOLD_CELLS_RUN,STEP,SESSIONS) runs one session for each name given,
# and fails when any of them fails or its log holds an error.
HOLD_CELLS_RUN = printf '%s\n' $(2) | xargs -P $(THREADS) -I @ sh -c '$(HOLD_CELLS_SESSION) HOLD_STEP=$(1) HOLD_SESSION=@ \
	timeout $(CHECK_TIMEOUT) $(PNR_SESSION_RUN) -log $(HOLD_CELLS_DIR)/$(1)_@.log scripts/hold_cells.tcl > /dev/null \
	&& $(PNR_LOG_CHECK) $(HOLD_CELLS_DIR)/$(1)_@.log'

hold-cells:
	@for file in $(HOLD_CELLS_DB) $(FLOW_DIR)/final.def $(FLOW_DIR)/scan_chains.def $(FLOW_DIR)/scan_chains.txt $(HOLD_CELLS_TIMING); do \
		test -e $$file || { echo "hold cells: FAIL $$file does not exist"; exit 1; }; done
	rm -rf $(HOLD_CELLS_DIR)
	mkdir -p $(HOLD_CELLS_DIR)
	$(call HOLD_CELLS_RUN,paths,$(HOLD_SESSIONS))
	python3 scripts/hold_cells.py classify $(foreach session,$(HOLD_SESSIONS),$(HOLD_CELLS_DIR)/paths_$(session).tsv) \
		--layout $(FLOW_DIR)/final.def \
		--chains $(FLOW_DIR)/scan_chains.def --chain-summary $(FLOW_DIR)/scan_chains.txt \
		$(foreach corner,$(CHECK_CORNERS),--spef $(corner)=$(HOLD_CELLS_SPEF_DIR)/$(HOLD_SPEF_$(corner)).spef) \
		--out $(HOLD_CELLS_DIR)
	$(call HOLD_CELLS_RUN,remove,flow $(HOLD_SESSIONS))
	$(HOLD_CELLS_SESSION) python3 scripts/hold_cells.py joint $(HOLD_CELLS_DIR) \
		$(foreach corner,$(CHECK_CORNERS),--spef $(corner)=$(HOLD_CELLS_SPEF_DIR)/$(HOLD_SPEF_$(corner)).spef) \
		--session 'timeout $(CHECK_TIMEOUT) $(PNR_SESSION_RUN) -log $(HOLD_CELLS_DIR)/joint_@.log scripts/hold_cells.tcl' \
		--sessions $(HOLD_SESSIONS)
	for session in $(HOLD_SESSIONS); do $(PNR_LOG_CHECK) $(HOLD_CELLS_DIR)/joint_$$session.log || exit 1; done
	python3 scripts/hold_cells.py report $(HOLD_CELLS_DIR) --signoff-timing $(HOLD_CELLS_TIMING) --out $(HOLD_CELLS_DIR)/hold_cells.rst

# Inside make signoff the classes are made after the sign-off run, whose
# parasitics and timing reports they read.
signoff: hold-cells
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
hold-cells: | signoff-run
endif

# The classes refuse a path table with a line cut short, one that leaves
# hold cells without a hold path (the capture table alone) and one with a
# buffer that hold repair did not insert. The removal and joint tables of
# two classes in tests/cases/hold_cells_removals are read as they stand,
# and refused with a line cut short, with an endpoint that times otherwise
# once every removal is put back, with a cell that times otherwise alone
# than in its batch, and with a class whose kept cells, taken out all at
# once, time an end otherwise than when the last of them was kept.
HOLD_BAD_DIR := build/hold_cells_bad
HOLD_REMOVALS := tests/cases/hold_cells_removals

hold-cells-bad-input:
	rm -rf $(HOLD_BAD_DIR)
	mkdir -p $(HOLD_BAD_DIR)
	! python3 scripts/hold_cells.py classify tests/cases/hold_cells_cut_line.tsv --out $(HOLD_BAD_DIR) \
		> $(HOLD_BAD_DIR)/cut_line.txt
	grep '^hold cells: FAIL tests/cases/hold_cells_cut_line.tsv:4: cannot read the line' $(HOLD_BAD_DIR)/cut_line.txt
	! python3 scripts/hold_cells.py classify tests/cases/hold_cells_capture_only.tsv --out $(HOLD_BAD_DIR) \
		> $(HOLD_BAD_DIR)/capture_only.txt
	grep '^hold cells: FAIL 2 hold cells (2 delay cells, 0 hold buffers) have no hold path' $(HOLD_BAD_DIR)/capture_only.txt
	! python3 scripts/hold_cells.py classify tests/cases/hold_cells_other_buffer.tsv --out $(HOLD_BAD_DIR) \
		> $(HOLD_BAD_DIR)/other_buffer.txt
	grep '^hold cells: FAIL tests/cases/hold_cells_other_buffer.tsv:5: rebuffer1010 (sg13g2_buf_1) is neither' \
		$(HOLD_BAD_DIR)/other_buffer.txt
	python3 scripts/hold_cells.py report $(HOLD_REMOVALS) --removals-only
	cp -r $(HOLD_REMOVALS) $(HOLD_BAD_DIR)/cut_removal
	sed -i '/^single\thold16855/s/\t[^\t]*$$//' $(HOLD_BAD_DIR)/cut_removal/removal_shift_fast.tsv
	! python3 scripts/hold_cells.py report $(HOLD_BAD_DIR)/cut_removal --removals-only > $(HOLD_BAD_DIR)/cut_removal.txt
	grep '^hold cells: FAIL $(HOLD_BAD_DIR)/cut_removal/removal_shift_fast.tsv:[0-9]*: cannot read the line .single' \
		$(HOLD_BAD_DIR)/cut_removal.txt
	cp -r $(HOLD_REMOVALS) $(HOLD_BAD_DIR)/put_back
	sed -i '/^back\tahb_hresp/s/\t[^\t]*$$/\t0.5/' $(HOLD_BAD_DIR)/put_back/removal_capture_slow.tsv
	! python3 scripts/hold_cells.py report $(HOLD_BAD_DIR)/put_back --removals-only > $(HOLD_BAD_DIR)/put_back.txt
	grep '^hold cells: FAIL ahb_hresp times 0.5 once every removal was put back in capture_slow' $(HOLD_BAD_DIR)/put_back.txt
	cp -r $(HOLD_REMOVALS) $(HOLD_BAD_DIR)/alone
	sed -i '/^alone\thold15040/s/\t[^\t]*$$/\t0.1/' $(HOLD_BAD_DIR)/alone/removal_func_slow.tsv
	! python3 scripts/hold_cells.py report $(HOLD_BAD_DIR)/alone --removals-only > $(HOLD_BAD_DIR)/alone.txt
	grep '^hold cells: FAIL hold15040 times 0.1 taken out alone in func_slow' $(HOLD_BAD_DIR)/alone.txt
	cp -r $(HOLD_REMOVALS) $(HOLD_BAD_DIR)/all_at_once
	sed -i '/^final\t[0-9]*\tc57\tu_rxbuf.u_mem\/B_MEN\t/s/\t[^\t]*$$/\t0.5/' $(HOLD_BAD_DIR)/all_at_once/joint_capture_fast.tsv
	! python3 scripts/hold_cells.py report $(HOLD_BAD_DIR)/all_at_once --removals-only > $(HOLD_BAD_DIR)/all_at_once.txt
	grep '^hold cells: FAIL class c57 with its 2 kept cells out all at once times 0.5 at u_rxbuf.u_mem/B_MEN in capture_fast' \
		$(HOLD_BAD_DIR)/all_at_once.txt

# HOLD MARGINS
# The SRAM hold uncertainty and the hold target before routing, derived
# from the kit's SRAM hold tables and from one build's stage databases:
# clock slews at the SRAM clock pins after the tree, after global route and
# final, and the hold slack of every endpoint of the final layout on
# estimated, the flow's extracted and sign-off's wires. One mode and corner
# a session, one after another. Nothing is built.
HOLD_MARGINS_BUILD ?= build
HOLD_MARGINS_DIR ?= build/hold_margins
HOLD_MARGINS_FLOW = $(HOLD_MARGINS_BUILD)/flow
HOLD_MARGINS_SPEF_DIR = $(HOLD_MARGINS_BUILD)/signoff/$(TOP)/parasitics
HOLD_MARGINS_SESSIONS := cts:placement grt:global_routing final:placement final:global_routing final:signoff final:flow
HOLD_MARGINS_PDK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

hold-margins:
	@for file in $(HOLD_MARGINS_FLOW)/cts.odb $(HOLD_MARGINS_FLOW)/grt.odb $(HOLD_MARGINS_FLOW)/final.odb \
		$(HOLD_MARGINS_SPEF_DIR)/$(HOLD_SPEF_slow).spef $(HOLD_MARGINS_SPEF_DIR)/$(HOLD_SPEF_fast).spef; do \
		test -f $$file || { echo "hold margins: FAIL $$file does not exist"; exit 1; }; done
	rm -rf $(HOLD_MARGINS_DIR)
	mkdir -p $(HOLD_MARGINS_DIR)
	FLOW_DIR=$(HOLD_MARGINS_DIR) EXTRACT_DB=$(HOLD_MARGINS_FLOW)/final.odb EXTRACT_SPEF=$(HOLD_MARGINS_DIR)/final_flow.spef \
		timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(HOLD_MARGINS_DIR)/extract.log flow/extract.tcl > /dev/null
	$(PNR_LOG_CHECK) $(HOLD_MARGINS_DIR)/extract.log
	for corner in $(CHECK_CORNERS); do \
		for mode in $(CHECK_MODES); do \
			for session in $(HOLD_MARGINS_SESSIONS); do \
				stage=$${session%%:*}; wires=$${session##*:}; spef=; \
				test $$wires = signoff && spef=$(HOLD_MARGINS_SPEF_DIR)/$$(test $$corner = slow && echo $(HOLD_SPEF_slow) || echo $(HOLD_SPEF_fast)).spef; \
				test $$wires = flow && spef=$(HOLD_MARGINS_DIR)/final_flow.spef; \
				name=$${stage}_$${wires}_$${mode}_$$corner; \
				FLOW_DIR=$(HOLD_MARGINS_DIR) MARGIN_STAGE=$$stage MARGIN_WIRES=$$wires MARGIN_MODE=$$mode MARGIN_CORNER=$$corner \
					MARGIN_DB=$(HOLD_MARGINS_FLOW)/$$stage.odb MARGIN_SPEF=$$spef MARGIN_OUT=$(HOLD_MARGINS_DIR)/$$name.tsv \
					timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(HOLD_MARGINS_DIR)/$$name.log scripts/hold_margins.tcl > /dev/null \
					&& $(PNR_LOG_CHECK) $(HOLD_MARGINS_DIR)/$$name.log || exit 1; \
			done; \
		done; \
	done
	python3 scripts/hold_margins.py $(HOLD_MARGINS_DIR)/*.tsv --liberty $(HOLD_MARGINS_PDK_SRAM) \
		--build $(HOLD_MARGINS_BUILD) --out $(HOLD_MARGINS_DIR)/hold_margins.rst
	rm -f $(HOLD_MARGINS_DIR)/final_flow.spef

# A session table cut short must be refused.
hold-margins-bad-input:
	mkdir -p build/hold_margins_bad
	! python3 scripts/hold_margins.py tests/cases/hold_margins_cut.tsv --liberty $(HOLD_MARGINS_PDK_SRAM) \
		--out build/hold_margins_bad/hold_margins.rst > build/hold_margins_bad/cut.txt
	grep '^hold margins: FAIL tests/cases/hold_margins_cut.tsv: ends before its done line' build/hold_margins_bad/cut.txt

# POWER BY UNIT
# Grouped from the power step of the last sign-off run.
POWER_TABLE ?= build/signoff/$(TOP)/power/instances.tsv
power-units:
	@test -f $(POWER_TABLE) || { echo "power units: $(POWER_TABLE) does not exist"; exit 1; }
	python3 scripts/power_units.py $(POWER_TABLE) --out build/power_units.rst
	cat build/power_units.rst

# CHECKS
early: $(FLOW_DIR)/place.odb
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

equivalence: $(FLOW_DIR)/place.odb
	bash tools/equivalence.sh $(SYNTH_DIR) $(FLOW_DIR)/place.v $(EQUIV_DIR)

floorplan-check: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def --floorplan $(FLOW_DIR)/floorplan.def

# CHECKS OF THE CHECKS
# Each bad input in tests/cases must be refused. The placed DEF, read as
# a floorplan, holds more cells than the starting utilization allows.
bad-inputs: $(NETLIST) $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py --only pins --expect-fail tests/cases/pin_on_wrong_edge.def
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def --floorplan $(FLOW_DIR)/place.def --only utilization --expect-fail
	mkdir -p $(FLOW_DIR)/bad
	-FLOW_DIR=$(FLOW_DIR)/bad SDC=tests/cases/unmatched_constraint.sdc \
		$(PNR_RUN) -log $(FLOW_DIR)/bad/floorplan.log flow/floorplan.tcl > /dev/null 2>&1
	! $(PNR_LOG_CHECK) $(FLOW_DIR)/bad/floorplan.log > $(FLOW_DIR)/bad/check.txt 2>&1
	grep no_such_port $(FLOW_DIR)/bad/check.txt
	python3 scripts/scan_chains.py --expect-fail tests/cases/scan_chain_ends_on_first_stage.def
	echo 'source flow/settings.tcl; source flow/scan.tcl; source flow/setup_faults.tcl; puts [join [setup_faults tests/cases/place_unclocked.rpt] \n]' \
		| tclsh > $(FLOW_DIR)/bad/place_unclocked.txt
	grep -q '^u_dec.lost.*has no clock' $(FLOW_DIR)/bad/place_unclocked.txt
	! grep -q spare $(FLOW_DIR)/bad/place_unclocked.txt
	python3 scripts/scan_chains.py --expect-fail tests/cases/scan_chain_spare_flop.def \
		| awk '/spare_/ { spare = 1 } /^  u_regs\.stray_reg is on no chain$$/ { found = 1 } END { exit spare || !found }'

# The mutants take about a quarter of an hour, the longest part of CI, so
# test starts them first and they run beside the front end and the layout.
front-end:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff-front/$(TOP)

mutants:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants/$(TOP)

# CI runs this with make -k, so that every part reports, and four jobs at
# once, so that the mutants and the sign-off front end run beside the layout.
# REFERENCE MODEL, CODE AND CASES
model-test:
	python3 model/check_code.py
	python3 model/make_cases.py --check
	python3 -m pytest -q tests

test: mutants design-check model-test hold-cells-bad-input hold-reading-bad-input hold-margins-bad-input front-end place equivalence early floorplan-check bad-inputs

ci:
	$(MAKE) -k -j4 test

# PROTOCOL MODELS
model:
	bash protocol/run.sh

# SIGN-OFF
# A full run from a clean checkout takes the flow to GDS first. The own
# checks hang on signoff too, so make -k signoff runs all of them, each
# after the layout that it reads.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: signoff-run mask-record-check mask-bad-inputs

signoff-run: final
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.sha $(FLOW_DIR)/*.log $(FLOW_DIR)/reports $(EQUIV_DIR) \
		$(FLOW_DIR)/*.v $(FLOW_DIR)/*.gds $(FLOW_DIR)/*.guide $(FLOW_DIR)/*.spef $(FLOW_DIR)/scan_chains.*

# OWN CHECKS
include scripts/checks.mk
include scripts/views.mk
include scripts/line_rate.mk
include scripts/masks.mk
