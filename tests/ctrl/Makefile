PYTHON ?= python3
ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/ctrl_tests
OOC    ?= $(ROOT)/build/ctrl
SEEDS  ?= 1 2 3
FREQ   ?= 120
RTL    ?= $(ROOT)/rtl/ctrl/ctrl.v $(ROOT)/rtl/ctrl/counter_bank.v

.PHONY: test cases lint synth ooc

# Both simulators, planted faults and the checker self-test
test:
	$(PYTHON) run_tests.py $(BUILD) $(dir $(firstword $(RTL)))

# Writes the cases alone, for running one by hand
cases:
	$(PYTHON) ctrl_cases.py $(BUILD)/cases

lint:
	verilator --lint-only -Wall --top-module ctrl $(ROOT)/flow/lint.vlt $(RTL)

# Out of context on core_clk at 120 MHz, seeds side by side
synth:
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/yosys.log -p "read_slang $(RTL) --top ctrl; synth_ecp5 -nowidelut -top ctrl -json $(OOC)/ctrl.json; tee -o $(OOC)/stat.txt stat"

# nextpnr fails when a seed misses FREQ, and so does the target when a log lacks its figure.
ooc: synth
	rm -f $(OOC)/nextpnr_*.log
	pids=""; \
	for seed in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(OOC)/ctrl.json --out-of-context \
	        --placer static --freq $(FREQ) --seed $$seed --threads 1 \
	        --report $(OOC)/ctrl_report_$$seed.json -l $(OOC)/nextpnr_$$seed.log > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SEEDS); do \
	    grep -H "Max frequency for clock" $(OOC)/nextpnr_$$seed.log | tail -1 | grep . || status=1; \
	done; \
	exit $$status
