PYTHON ?= python3
ROOT   := ../..
BUILD  := $(ROOT)/build/eth
RTL    := $(addprefix $(ROOT)/rtl/eth/,eth_top.v eth_rgmii_rx.v eth_frame_rx.v eth_bridge.v eth_bridge_core.v \
          eth_packetizer.v eth_resend_packetizer.v eth_tx.v eth_ram.v eth_crc32_byte.v eth_result_queue.v) \
          $(addprefix $(ROOT)/rtl/common/,async_fifo.v reset_handshake.v sync_bit.v reset_sync.v)
SEEDS  := 1 2 3

.PHONY: test quick lint synth ooc

test:
	$(PYTHON) run_tests.py

quick:
	$(PYTHON) run_tests.py --quick

lint:
	verilator --lint-only -Wall --top-module eth_top $(RTL)

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_slang $(RTL) --top eth_top; \
	    synth_ecp5 -nowidelut -top eth_top -json $(BUILD)/eth_top.json; stat"

# One seed per core. ooc_clocks.py gives each clock its own target, and nextpnr fails when a seed
# misses one of them.
ooc: synth
	rm -f $(BUILD)/nextpnr_*.log $(BUILD)/eth_top_report_*.json
	pids=""; \
	for seed in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/eth_top.json --out-of-context \
	        --placer static --pre-pack ooc_clocks.py --seed $$seed --threads 1 \
	        --report $(BUILD)/eth_top_report_$$seed.json -l $(BUILD)/nextpnr_$$seed.log > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "Max frequency for clock" $(BUILD)/nextpnr_*.log; exit $$status
