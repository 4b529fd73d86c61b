PYTHON ?= python3
ROOT   := ../..
RX_BUILD ?= rx
BUILD  := $(ROOT)/build/$(RX_BUILD)
export RX_BUILD
RTL    := $(addprefix $(ROOT)/rtl/common/,sync_bit.v reset_handshake.v gray_sync.v async_fifo.v commit_fifo.v) \
          $(addprefix $(ROOT)/rtl/rx/,rx_gearing.v rx_crc_window.v rx_block_checker.v rx_phase_monitor.v \
          rx_train.v rx_link.v rx_report_merge.v)
SEEDS  := 1 2 3
JOBS   ?= 4

.PHONY: test cases synth ooc

# Both suites run even when the first fails, and either failure fails the target.
test:
	$(PYTHON) run_tests.py --jobs $(JOBS); units=$$?; $(PYTHON) run_cases.py --jobs $(JOBS); cases=$$?; \
	    test $$units -eq 0 && test $$cases -eq 0

# Report merge and retrain cases alone, ONLY=merge or ONLY=retrain, into RX_CASES_BUILD when set.
# RX_BUILD names the folder under build/ of the unit checks, synthesis and ooc.
cases:
	$(PYTHON) run_cases.py --jobs $(JOBS) $(if $(ONLY),--only $(ONLY))

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_slang $(RTL) --top rx_link; \
	    synth_ecp5 -nowidelut -top rx_link -json $(BUILD)/rx_link.json; stat"

# One seed per core, rx_clk at 160 MHz and core_clk at 120 MHz. nextpnr fails when a seed misses either.
ooc: synth
	pids=""; \
	for seed in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/rx_link.json --out-of-context \
	        --placer static --freq 120 --pre-pack ooc_clocks.py --seed $$seed --threads 1 \
	        --report $(BUILD)/rx_link_report_$$seed.json -l $(BUILD)/nextpnr_$$seed.log > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "Max frequency for clock" $(BUILD)/nextpnr_*.log; exit $$status
