PYTHON ?= python3
ROOT   := ../..
BUILD  := $(ROOT)/build/eth
RTL    := $(addprefix $(ROOT)/rtl/eth/,eth_top.v eth_rgmii_rx.v eth_frame_rx.v eth_bridge.v eth_bridge_core.v \
          eth_packetizer.v eth_resend_packetizer.v eth_tx.v eth_ram.v eth_crc32_byte.v eth_result_queue.v) \
          $(addprefix $(ROOT)/rtl/common/,async_fifo.v reset_handshake.v sync_bit.v reset_sync.v)
SEEDS  := 1 2 3
JOBS   ?= 4

.PHONY: test quick lint synth ooc delay-probe

test:
	$(PYTHON) run_tests.py --jobs $(JOBS)

quick:
	$(PYTHON) run_tests.py --quick --jobs $(JOBS)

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

# The RGMII receive pins with a DELAYG on RXC, packed and routed alone. The report lists where the
# packer put the delay and how the delayed clock reaches the global network.
PROBE := $(ROOT)/build/eth_delay_probe

delay-probe:
	mkdir -p $(PROBE)
	grep -h -e '"eth_rx' -e '"eth_tx_ctl"' $(ROOT)/constraints/pothos_stem.lpf | grep -v FREQUENCY > $(PROBE)/probe.lpf
	echo 'FREQUENCY NET "rxc_delayed" 125 MHZ;' >> $(PROBE)/probe.lpf
	yosys -q -p "read_verilog rgmii_delay_probe.v; synth_ecp5 -top rgmii_delay_probe -json $(PROBE)/probe.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(PROBE)/probe.json --lpf $(PROBE)/probe.lpf \
	    --pack-only -l $(PROBE)/pack.log > /dev/null 2>&1
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(PROBE)/probe.json --lpf $(PROBE)/probe.lpf \
	    --write $(PROBE)/routed.json -l $(PROBE)/pnr.log > /dev/null 2>&1
	grep -h -e "IOLOGIC component rxc_delay" -e "promoting clock net" $(PROBE)/pack.log
	$(PYTHON) -c "import json, sys; module = list(json.load(open(sys.argv[1]))['modules'].values())[0]; \
	    wires = module['netnames']['rxc_delayed']['attributes']['ROUTING'].split(';')[0::3]; \
	    dcc = [cell['attributes']['NEXTPNR_BEL'] for cell in module['cells'].values() if cell['type'] == 'DCCA']; \
	    print('rxc_delayed route:', ' '.join(wires)); print('DCCA:', ' '.join(dcc)); \
	    sys.exit(0 if dcc and 'INDDA_SIOLOGIC' in wires[0] else 1)" $(PROBE)/routed.json
