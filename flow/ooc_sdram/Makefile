ROOT  := $(abspath ../..)
OOC   ?= $(ROOT)/build/sdram/ooc
SEEDS ?= 1 2 3
CLOCKS ?= clocks.py
RTL   := $(addprefix $(ROOT)/rtl/sdram/,sdram_unit.v sdram_controller.v frame_writer.v resend_reader.v) \
         $(addprefix $(ROOT)/rtl/common/,async_fifo.v reset_handshake.v reset_sync.v sync_bit.v gray_sync.v)

.PHONY: synth ooc

# SYNTHESIS
synth:
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/yosys.log -p "read_slang $(RTL) --top sdram_unit; \
	    synth_ecp5 -nowidelut -top sdram_unit -json $(OOC)/sdram_unit.json; tee -q -o $(OOC)/stat.txt stat"

# PLACE AND ROUTE
# One seed per core. nextpnr fails when a seed misses any of the three clocks.
ooc: synth
	rm -f $(OOC)/nextpnr_*.log $(OOC)/report_*.json
	pids=""; \
	for seed in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(OOC)/sdram_unit.json --out-of-context \
	        --placer static --pre-pack $(CLOCKS) --seed $$seed --threads 1 \
	        --report $(OOC)/report_$$seed.json -l $(OOC)/nextpnr_$$seed.log > /dev/null 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -H "Max frequency for clock" $(OOC)/nextpnr_*.log; \
	grep -A24 "=== sdram_unit ===" $(OOC)/stat.txt | grep -E "LUT4|CCU2C|TRELLIS|DP16KD"; exit $$status
