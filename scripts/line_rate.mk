# LINE-RATE SEARCH
# The line_rate run with max_iter forced by plusarg, on its three committed
# blocks and on a longer stream of the same kind. A count that falls behind
# the line drops its first codeword only when the queue has used up the page
# reserve, many blocks in, so the short run alone cannot show the drop.
LINE_RATE_DIR ?= build/line-rate
LINE_RATE_COUNTS ?= 2 3 4 5 6
LINE_RATE_BLOCKS ?= 20
LINE_RATE_THREADS ?= 2
LINE_RATE_PERIOD ?= $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['clocks'][0]['period_ns'])")

.PHONY: line-rate

# A run that drops or falls behind fails, and the search goes on; the table
# fails only where a run left no result.
line-rate:
	mkdir -p $(LINE_RATE_DIR)
	python3 scripts/sim_files.py tb/madura_ldec_tb.sv > $(LINE_RATE_DIR)/files.f
	python3 model/make_cases.py --only line_rate --blocks $(LINE_RATE_BLOCKS) --cases $(LINE_RATE_DIR)/cases
	for count in $(LINE_RATE_COUNTS); do \
		THREADS=$(LINE_RATE_THREADS) $(SIM_BENCH) madura_ldec_tb $(LINE_RATE_DIR)/files.f \
			$(LINE_RATE_DIR)/max_iter_$${count}_short.log +test=line_rate +max_iter=$$count +period_ns=$(LINE_RATE_PERIOD) || true; \
		THREADS=$(LINE_RATE_THREADS) $(SIM_BENCH) madura_ldec_tb $(LINE_RATE_DIR)/files.f \
			$(LINE_RATE_DIR)/max_iter_$${count}_long.log +test=line_rate +max_iter=$$count \
			+period_ns=$(LINE_RATE_PERIOD) +cases=$(LINE_RATE_DIR)/cases || true; \
	done
	python3 scripts/line_rate.py $(LINE_RATE_DIR) --counts $(LINE_RATE_COUNTS)
