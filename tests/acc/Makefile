PYTHON ?= python3
ROOT   := ../..
BUILD  := $(ROOT)/build/acc
RTL    := $(ROOT)/rtl/acc/acc_bank.v $(ROOT)/rtl/acc/acc_ram.v
SEEDS  := 1 2 3

.PHONY: test lint synth ooc

test:
	$(PYTHON) run_tests.py

lint:
	verilator --lint-only -Wall --top-module acc_bank $(RTL)

# The 2048 x 151 record maps to 2048 x 9 block RAMs, ceil(151 / 9) of them.
BLOCK_RAMS := 17

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_slang $(RTL) --top acc_bank; \
	    synth_ecp5 -nowidelut -top acc_bank -json $(BUILD)/acc_bank.json; stat"
	@count=$$(awk '$$2 == "DP16KD" { count = $$1 } END { print count + 0 }' $(BUILD)/yosys.log); \
	if [ "$$count" != "$(BLOCK_RAMS)" ]; then \
	    echo "acc_bank maps to $$count DP16KD, expected $(BLOCK_RAMS)"; exit 1; \
	fi; echo "acc_bank: $$count DP16KD"

# One seed per core. nextpnr fails when a seed misses 120 MHz.
ooc: synth
	pids=""; \
	for seed in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/acc_bank.json --out-of-context \
	        --placer static --freq 120 --seed $$seed --threads 1 \
	        --report $(BUILD)/acc_bank_report_$$seed.json -l $(BUILD)/nextpnr_$$seed.log > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "Max frequency for clock" $(BUILD)/nextpnr_*.log; exit $$status
