# OWN CHECKS
# A trial on an earlier layout names its stage: CHECK_STAGE=place.
CHECK_DIR ?= build/checks
CHECK_STAGE ?= final
CHECK_DB ?= $(FLOW_DIR)/$(CHECK_STAGE).odb
CHECK_MODES := func shift capture
CHECK_CORNERS := slow fast
CLOCK_PREFIX := $(CHECK_DIR)/clocks/$(CHECK_STAGE)

# A run that hangs fails like one that stops on an error.
CHECK_TIMEOUT ?= 1800

# Sources of the simulations, and the list of spares that a metal-only
# fix has wired
CHECK_DESIGN ?= $(DESIGN)
CHECK_BENCH_DIR ?= tb
SPARES_USED ?=

.PHONY: own-checks clock-tables clock-tree clock-slew occ-sim reset-x scan-shift floorplan-signoff own-bad-inputs \
	occ-sim-three-pulses spare-cells spare-cells-placed workload-slow-grade workload-failures

own-checks: clock-tree clock-slew occ-sim reset-x scan-shift floorplan-signoff spare-cells workload-slow-grade
signoff: own-checks

# Called from signoff, each check waits for the final layout, its netlist
# and the synthesized netlist, so that make -j runs it after the layout.
# Called alone, a check reads the stage that it is given as it stands.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
clock-tables occ-sim reset-x scan-shift floorplan-signoff spare-cells: | $(FLOW_DIR)/final.odb $(NETLIST)
endif

# In CI, which runs several jobs at once, the check of the placed spares
# waits for the placement in the same way.
ifneq ($(filter test,$(MAKECMDGOALS)),)
spare-cells-placed: | $(FLOW_DIR)/place.odb
endif
test: own-bad-inputs spare-cells-placed workload-slow-grade workload-failures

# CLOCK TREE
# The tables are made again on every call, so that no check here starts a
# build of the layout it measures.
clock-tables:
	@test -f $(CHECK_DB) || { echo "clock tree: $(CHECK_DB) does not exist"; exit 1; }
	mkdir -p $(CHECK_DIR)/clocks
	for corner in $(CHECK_CORNERS); do \
		FLOW_DIR=$(CHECK_DIR) RC_DB=$(CHECK_DB) RC_CORNER=$$corner RC_OUT=$(CLOCK_PREFIX)_$$corner.spef \
			timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(CLOCK_PREFIX)_$${corner}_rc.log scripts/extract_rc.tcl > /dev/null \
			&& $(PNR_LOG_CHECK) $(CLOCK_PREFIX)_$${corner}_rc.log || exit 1; \
		for mode in $(CHECK_MODES); do \
			FLOW_DIR=$(CHECK_DIR) CLOCK_DB=$(CHECK_DB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
				CLOCK_SDC=constraints/$$mode.sdc CLOCK_SPEF=$(CLOCK_PREFIX)_$$corner.spef CLOCK_OUT=$(CLOCK_PREFIX)_$${mode}_$$corner \
				timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(CLOCK_PREFIX)_$${mode}_$$corner.log scripts/clock_arrivals.tcl > /dev/null \
				&& $(PNR_LOG_CHECK) $(CLOCK_PREFIX)_$${mode}_$$corner.log || exit 1; \
		done; \
	done

clock-tree: clock-tables
	python3 scripts/check_clocks.py $(CLOCK_PREFIX) --figures $(CHECK_DIR)/clock_tree.txt

clock-slew: clock-tables
	python3 scripts/check_clock_slew.py $(CLOCK_PREFIX) --figures $(CHECK_DIR)/clock_slew.txt

# SIMULATIONS
SIMULATE = SIM_TIMEOUT=$(CHECK_TIMEOUT) bash tools/simulate.sh
OCC_RTL := madura_sync.sv madura_reset_sync.sv madura_clock_gate.sv madura_clock_mux.sv madura_occ.sv madura_clk.sv

occ-sim:
	mkdir -p $(CHECK_DIR)/occ
	python3 scripts/sim_files.py $(CHECK_BENCH_DIR)/occ_tb.sv --design $(CHECK_DESIGN) --only $(OCC_RTL) > $(CHECK_DIR)/occ/files.f
	$(SIMULATE) rtl occ_tb $(CHECK_DIR)/occ/files.f $(CHECK_DIR)/occ/sim.log; \
		python3 scripts/check_sim.py occ-sim $(CHECK_DIR)/occ/sim.log $$? --figures $(CHECK_DIR)/occ_sim.txt

RESET_X_NETLISTS ?= synth:$(SYNTH_DIR)/$(TOP).v $(CHECK_STAGE):$(FLOW_DIR)/$(CHECK_STAGE).v

reset-x:
	mkdir -p $(CHECK_DIR)/reset_x
	python3 scripts/sim_files.py $(CHECK_BENCH_DIR)/reset_x_tb.sv --design $(CHECK_DESIGN) > $(CHECK_DIR)/reset_x/rtl.f
	$(SIMULATE) rtl reset_x_tb $(CHECK_DIR)/reset_x/rtl.f $(CHECK_DIR)/reset_x/rtl.log; \
		python3 scripts/check_sim.py reset-x $(CHECK_DIR)/reset_x/rtl.log $$? --figures $(CHECK_DIR)/reset_x.txt
	for entry in $(RESET_X_NETLISTS); do \
		name=$${entry%%:*}; \
		netlist=$${entry#*:}; \
		python3 scripts/sim_files.py $(CHECK_BENCH_DIR)/reset_x_tb.sv --design $(CHECK_DESIGN) --netlist $$netlist \
			> $(CHECK_DIR)/reset_x/$$name.f || exit 1; \
		$(SIMULATE) gates reset_x_tb $(CHECK_DIR)/reset_x/$$name.f $(CHECK_DIR)/reset_x/$$name.log; \
		python3 scripts/check_sim.py reset-x-$$name $(CHECK_DIR)/reset_x/$$name.log $$? \
			--figures $(CHECK_DIR)/reset_x_$$name.txt || exit 1; \
	done

# SCAN SHIFT
# The bench runs only when every chain could be traced, and the judge
# reports the trace faults otherwise.
SCAN_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE).v
SCAN_DEFINITION ?= $(firstword $(wildcard $(FLOW_DIR)/scan_chains.*))
SCAN_DIR := $(CHECK_DIR)/scan

scan-shift:
	python3 scripts/scan_shift.py prepare $(SCAN_NETLIST) $(SCAN_DIR)
	status=none; \
	if [ -f $(SCAN_DIR)/scan_shift_tb.sv ]; then \
		python3 scripts/sim_files.py $(SCAN_DIR)/scan_shift_tb.sv --design $(CHECK_DESIGN) --netlist $(SCAN_NETLIST) \
			--cells $(SCAN_DIR)/cells.v > $(SCAN_DIR)/files.f || exit 1; \
		$(SIMULATE) gates scan_shift_tb $(SCAN_DIR)/files.f $(SCAN_DIR)/sim.log; status=$$?; \
	fi; \
	python3 scripts/scan_shift.py judge $(SCAN_DIR) $(SCAN_DIR)/sim.log $$status \
		$(if $(SCAN_DEFINITION),--definition $(SCAN_DEFINITION)) --figures $(CHECK_DIR)/scan_shift.txt

# FLOORPLAN
# The starting utilization is read from the floorplan's DEF, everything
# else from the placed one.
floorplan-signoff:
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def --floorplan $(FLOW_DIR)/floorplan.def > $(CHECK_DIR)/floorplan.txt 2>&1; \
		status=$$?; cat $(CHECK_DIR)/floorplan.txt; exit $$status

# SPARE CELLS
# CI holds the placed layout to the rules that sign-off applies to the
# final one. After a metal-only fix, SPARES_USED names the spares it wired.
spare-cells:
	python3 scripts/check_spares.py $(FLOW_DIR)/final.def $(if $(SPARES_USED),--used $(SPARES_USED)) \
		--figures $(CHECK_DIR)/spare_cells.txt

spare-cells-placed:
	python3 scripts/check_spares.py $(FLOW_DIR)/place.def --figures $(CHECK_DIR)/spare_cells_placed.txt

# LINE RATE AT THE SLOWER GRADE
# The workload run's six back-to-back blocks at five iterations must fail
# at 8.695 ns, where the decoder falls behind the line, so that its pass at
# 7.692 ns tells the grades apart.
SLOW_GRADE_DIR := $(CHECK_DIR)/slow_grade
SLOW_GRADE_CASES ?= tests/cases

workload-slow-grade:
	mkdir -p $(SLOW_GRADE_DIR)
	python3 scripts/sim_files.py tb/madura_ldec_tb.sv > $(SLOW_GRADE_DIR)/files.f
	! $(SIM_BENCH) madura_ldec_tb $(SLOW_GRADE_DIR)/files.f $(SLOW_GRADE_DIR)/workload.log +test=workload +period_ns=8.695 \
		+cases=$(SLOW_GRADE_CASES)
	grep -q 'ERROR: the decoder was idle at only .* block boundaries, so it falls behind the line' $(SLOW_GRADE_DIR)/workload.log
	grep 'line rate:' $(SLOW_GRADE_DIR)/workload.log

# Three D = 16 blocks at five iterations, two codewords of each failing,
# some requested and some released. Their gaps between decoded records
# must not pass for an idle decoder, so the case passes at 7.692 ns and
# fails at 8.695 ns.
FAILURES_DIR := $(CHECK_DIR)/workload_failures

workload-failures:
	mkdir -p $(FAILURES_DIR)
	python3 scripts/sim_files.py tb/madura_ldec_tb.sv > $(FAILURES_DIR)/files.f
	$(SIM_BENCH) madura_ldec_tb $(FAILURES_DIR)/files.f $(FAILURES_DIR)/fast.log +test=workload_failures +period_ns=7.692
	grep -q 'line rate: .* decoder idle at 2 of 2 block boundaries' $(FAILURES_DIR)/fast.log
	grep -q '42 decoded and 4 release records matched, 0 optional records absent, 3 requests matched' $(FAILURES_DIR)/fast.log
	! $(SIM_BENCH) madura_ldec_tb $(FAILURES_DIR)/files.f $(FAILURES_DIR)/slow.log +test=workload_failures +period_ns=8.695
	grep -q 'ERROR: the decoder was idle at only 0 of 2 block boundaries, so it falls behind the line' $(FAILURES_DIR)/slow.log
	grep 'line rate:' $(FAILURES_DIR)/fast.log $(FAILURES_DIR)/slow.log

# CHECKS OF THE OWN CHECKS
# Each bad input must be refused.
BAD_DIR := $(CHECK_DIR)/bad

# The OCC bench is told to expect three pulses a trigger, so it must fail
# on the good RTL with the count of each trigger.
occ-sim-three-pulses:
	mkdir -p $(BAD_DIR)
	python3 scripts/sim_files.py tb/occ_tb.sv --only $(OCC_RTL) > $(BAD_DIR)/occ_expect_three.f
	$(SIMULATE) rtl occ_tb $(BAD_DIR)/occ_expect_three.f $(BAD_DIR)/occ_expect_three.log +occ_pulses=3; \
		! python3 scripts/check_sim.py occ-sim $(BAD_DIR)/occ_expect_three.log $$? --pending /dev/null
	grep -q 'per trigger: 2 rising edges, expected 3' $(BAD_DIR)/occ_expect_three.log

own-bad-inputs: occ-sim-three-pulses
	mkdir -p $(BAD_DIR)
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		FLOW_DIR=$(CHECK_DIR) CLOCK_NETLIST=tests/cases/clock_tree_late.v CLOCK_TOP=clock_tree_late \
		CLOCK_SDC=tests/cases/clock_tree_late.sdc CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
		CLOCK_OUT=$(BAD_DIR)/clock_tree_late_$${mode}_$$corner \
		timeout $(CHECK_TIMEOUT) $(PNR_RUN) -log $(BAD_DIR)/clock_tree_late_$${mode}_$$corner.log scripts/clock_arrivals.tcl > /dev/null || exit 1; \
	done; done
	! python3 scripts/check_clocks.py $(BAD_DIR)/clock_tree_late --pending /dev/null > $(BAD_DIR)/clock_tree_late.txt
	grep -q '^FAIL  clock-skew-dec_clk-pin  2\.9' $(BAD_DIR)/clock_tree_late.txt
	grep -q '^FAIL  clock-insertion-dec_clk-pin  2\.9' $(BAD_DIR)/clock_tree_late.txt
	! python3 scripts/check_clocks.py tests/cases/clock_unclocked --pending /dev/null > $(BAD_DIR)/clock_unclocked.txt
	grep -q 'no clock reaches u_dec.lost' $(BAD_DIR)/clock_unclocked.txt
	! grep -q 'no clock reaches spare' $(BAD_DIR)/clock_unclocked.txt
	! python3 scripts/check_clock_slew.py $(BAD_DIR)/clock_tree_late --constraints tests/cases/clock_slew_tight \
		--pending /dev/null > $(BAD_DIR)/clock_slew_tight.txt
	grep -q '^FAIL  clock-slew-dec_clk  0\.05.*, slow in func' $(BAD_DIR)/clock_slew_tight.txt
	python3 scripts/sim_files.py tb/occ_tb.sv --only $(OCC_RTL) --replace rtl/madura_occ.sv=tests/cases/occ_three_pulses.sv \
		> $(BAD_DIR)/occ_three_pulses.f
	$(SIMULATE) rtl occ_tb $(BAD_DIR)/occ_three_pulses.f $(BAD_DIR)/occ_three_pulses.log; \
		! python3 scripts/check_sim.py occ-sim $(BAD_DIR)/occ_three_pulses.log $$? --pending /dev/null
	grep -q 'rising edges, expected 2' $(BAD_DIR)/occ_three_pulses.log
	python3 scripts/sim_files.py tb/reset_x_tb.sv --replace rtl/madura_request_queue.sv=tests/cases/request_queue_count_unreset.sv \
		> $(BAD_DIR)/request_queue_count_unreset.f
	$(SIMULATE) rtl reset_x_tb $(BAD_DIR)/request_queue_count_unreset.f $(BAD_DIR)/request_queue_count_unreset.log; \
		! python3 scripts/check_sim.py reset-x $(BAD_DIR)/request_queue_count_unreset.log $$? --pending /dev/null
	grep -q 'req_valid is x' $(BAD_DIR)/request_queue_count_unreset.log
	python3 scripts/scan_shift.py prepare tests/cases/scan_chain_faults.v $(BAD_DIR)/scan
	python3 scripts/sim_files.py $(BAD_DIR)/scan/scan_shift_tb.sv --netlist tests/cases/scan_chain_faults.v \
		--cells $(BAD_DIR)/scan/cells.v > $(BAD_DIR)/scan/files.f
	$(SIMULATE) gates scan_shift_tb $(BAD_DIR)/scan/files.f $(BAD_DIR)/scan/sim.log; \
		! python3 scripts/scan_shift.py judge $(BAD_DIR)/scan $(BAD_DIR)/scan/sim.log $$? --pending /dev/null \
		> $(BAD_DIR)/scan_chain_faults.txt
	grep -q '^FAIL  scan-shift  chain 2 gave' $(BAD_DIR)/scan_chain_faults.txt
	grep -q '^FAIL  scan-balance  2 to 3 scan cells' $(BAD_DIR)/scan_chain_faults.txt
	python3 scripts/scan_shift.py prepare tests/cases/clock_tree_late.v $(BAD_DIR)/unstitched
	! python3 scripts/scan_shift.py judge $(BAD_DIR)/unstitched $(BAD_DIR)/unstitched/sim.log none --pending /dev/null \
		> $(BAD_DIR)/unstitched.txt
	grep -q '^FAIL  scan-shift  scan_in\[0\] drives nothing' $(BAD_DIR)/unstitched.txt
	python3 scripts/scan_shift.py prepare tests/cases/scan_chain_spare_flop.v $(BAD_DIR)/scan_spare
	python3 scripts/sim_files.py $(BAD_DIR)/scan_spare/scan_shift_tb.sv --netlist tests/cases/scan_chain_spare_flop.v \
		--cells $(BAD_DIR)/scan_spare/cells.v > $(BAD_DIR)/scan_spare/files.f
	$(SIMULATE) gates scan_shift_tb $(BAD_DIR)/scan_spare/files.f $(BAD_DIR)/scan_spare/sim.log; \
		! python3 scripts/scan_shift.py judge $(BAD_DIR)/scan_spare $(BAD_DIR)/scan_spare/sim.log $$? --pending /dev/null \
		> $(BAD_DIR)/scan_chain_spare_flop.txt
	grep -q '^PASS  scan-shift  8 chains shift' $(BAD_DIR)/scan_chain_spare_flop.txt
	grep -q '^FAIL  scan-cells  1 of 17 registers .*(u_regs\.stray_reg), with 1 spare flop left out' $(BAD_DIR)/scan_chain_spare_flop.txt
	! python3 scripts/check_spares.py tests/cases/spare_cells_bad.def --settings tests/cases/spare_cells_bad.tcl \
		--pending /dev/null > $(BAD_DIR)/spare_cells_bad.txt
	grep -q '^FAIL  spare-placement  .*spare_c002_nand2_0 is PLACED' $(BAD_DIR)/spare_cells_bad.txt
	grep -q '^FAIL  spare-clusters  .*c001 has 0 nand2 of 1' $(BAD_DIR)/spare_cells_bad.txt
	grep -q '^FAIL  spare-inputs  .*spare_c000_low_0 has 9 loads.*spare_c001_flop_0 D is on spare_c000_low_0, driven by spare_c000_tielo_0 of another cluster' \
		$(BAD_DIR)/spare_cells_bad.txt
	grep -q '^FAIL  spare-outputs  .*spare_c002_nand2_0 Y reaches u_far A' $(BAD_DIR)/spare_cells_bad.txt
	grep -q '^FAIL  spare-distance  554\.9 um from u_far .* whole cluster c002' $(BAD_DIR)/spare_cells_bad.txt
	! python3 scripts/check_spares.py tests/cases/spare_cells_used_bad.def --settings tests/cases/spare_cells_used_bad.tcl \
		--used tests/cases/spare_cells_used_bad.csv --pending /dev/null > $(BAD_DIR)/spare_cells_used_bad.txt
	grep -q '^FAIL  spare-used  .*n_eco1 of spare_c001_inv_0 also reaches u_load2/A, not listed' $(BAD_DIR)/spare_cells_used_bad.txt
	grep -q '^FAIL  spare-inputs  .*spare_c002_inv_1 A is on n_a, driven by u_src Y' $(BAD_DIR)/spare_cells_used_bad.txt
	grep -q '^PASS  spare-clusters  1 of 3 clusters whole.* c000 (spare_c000_inv_0); c001 (spare_c001_inv_0)' \
		$(BAD_DIR)/spare_cells_used_bad.txt
	grep -q '^PASS  spare-distance  558\.7 um from u_far .*, over it .*not judged' $(BAD_DIR)/spare_cells_used_bad.txt
