PYTHON   ?= python3
DEVICE   := --85k --package CABGA554 --speed 8
LPF      := constraints/pothos_stem.lpf
FLOORPLAN ?= flow/floorplan.py
FLOORPLAN_OPTION = $(if $(FLOORPLAN),--pre-place $(FLOORPLAN))
SEED     ?= 1
PNR_OPTIONS ?=
RTL      := $(sort $(shell find rtl -name '*.v'))

.PHONY: ci lint synth pack pnr pnr-seeds pnr-explore pnr-explore-seeds ooc coverage results model full-frame full-rate clean bitstream

ci:
	$(PYTHON) scripts/ci.py

# LINT
lint:
	verilator --lint-only -Wall --top-module pothos_stem_top flow/lint.vlt \
	    sim/primitives/*.v $(RTL)

# SYNTHESIS
# The vendor black boxes go in as a library so that slang sees their parameters.
build/synth/rtl.f: $(RTL)
	mkdir -p build/synth
	printf '%s\n' "-v $$(yosys-config --datdir)/ecp5/cells_bb.v" $(RTL) > $@

synth: build/synth/rtl.f
	$(PYTHON) scripts/run_stage.py synth --inputs $(RTL) flow/synth.ys build/synth/rtl.f \
	    --outputs build/synth/pothos_stem.json -- \
	    yosys -q -l build/synth/yosys.log -s flow/synth.ys

pack: synth
	$(PYTHON) scripts/run_stage.py pack --inputs build/synth/pothos_stem.json $(LPF) -- \
	    nextpnr-ecp5 $(DEVICE) --json build/synth/pothos_stem.json --lpf $(LPF) --pack-only \
	    --log build/synth/pack.log
	$(PYTHON) scripts/check_clocks.py build/synth/pack.log --lpf $(LPF)

# PLACE AND ROUTE
pnr: synth
	mkdir -p build/pnr/seed$(SEED)
	$(PYTHON) scripts/run_stage.py pnr_seed$(SEED) --inputs build/synth/pothos_stem.json $(LPF) $(FLOORPLAN) \
	    --outputs build/pnr/seed$(SEED)/report.json -- \
	    nextpnr-ecp5 $(DEVICE) --json build/synth/pothos_stem.json --lpf $(LPF) \
	    --placer static --seed $(SEED) $(FLOORPLAN_OPTION) \
	    --report build/pnr/seed$(SEED)/report.json --detailed-timing-report \
	    --write build/pnr/seed$(SEED)/routed.json --textcfg build/pnr/seed$(SEED)/pothos_stem.config \
	    --log build/pnr/seed$(SEED)/nextpnr.log
	$(PYTHON) scripts/check_clocks.py build/pnr/seed$(SEED)/nextpnr.log --lpf $(LPF)

pnr-seeds:
	$(MAKE) synth
	$(MAKE) -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4

pnr-seed-%:
	$(MAKE) pnr SEED=$*

pnr-explore-seeds:
	$(MAKE) synth
	$(MAKE) -j4 pnr-explore-1 pnr-explore-2 pnr-explore-3 pnr-explore-4

pnr-explore-%:
	$(MAKE) pnr-explore SEED=$*

# RELEASE PLACE AND ROUTE
# Each seed stage keeps nextpnr's exit status rather than failing on it, so a seed that misses
# timing still reaches the summary and is not run again while its inputs stay the same. A crash
# or a kill leaves no stamp.
RELEASE_DIR     ?= build/pnr_release
RELEASE_SEEDS   := 1 2 3 4
RELEASE_NETLIST ?= build/synth/pothos_stem.json

release_nextpnr = nextpnr-ecp5 -q $(DEVICE) --json $(RELEASE_NETLIST) --lpf $(LPF) --placer static --seed $(1) $(FLOORPLAN_OPTION) \
    --report $(RELEASE_DIR)/seed$(1)/report.json --detailed-timing-report \
    --write $(RELEASE_DIR)/seed$(1)/routed.json --textcfg $(RELEASE_DIR)/seed$(1)/pothos_stem.config \
    --log $(RELEASE_DIR)/seed$(1)/nextpnr.log

.PHONY: pnr-release
pnr-release: synth
	-$(MAKE) -k -j4 $(addprefix pnr-release-seed-,$(RELEASE_SEEDS))
	$(PYTHON) scripts/pnr_report.py --release $(addprefix $(RELEASE_DIR)/seed,$(RELEASE_SEEDS)) \
	    --summary $(RELEASE_DIR)/summary.txt

pnr-release-seed-%:
	mkdir -p $(RELEASE_DIR)/seed$*
	$(PYTHON) scripts/run_stage.py pnr_release_seed$* --inputs $(RELEASE_NETLIST) $(LPF) $(FLOORPLAN) \
	    --outputs $(RELEASE_DIR)/seed$*/nextpnr.log $(RELEASE_DIR)/seed$*/exit_status -- \
	    sh -c 'rm -f $(RELEASE_DIR)/seed$*/exit_status; \
	        echo "$(call release_nextpnr,$*)" > $(RELEASE_DIR)/seed$*/command.txt; \
	        $(call release_nextpnr,$*) > $(RELEASE_DIR)/seed$*/floorplan.txt; status=$$?; \
	        echo $$status > $(RELEASE_DIR)/seed$*/exit_status; test $$status -le 1'

# BITSTREAM OF THE COMMITTED SEED, NOT COMMITTED
bitstream:
	ecppack $(RELEASE_DIR)/seed1/pothos_stem.config $(RELEASE_DIR)/seed1/pothos_stem.bit
	ls -l $(RELEASE_DIR)/seed1/pothos_stem.bit

# OUT OF CONTEXT TIMING OF EVERY UNIT
ooc:
	for unit in rx lane acc scan merge eth ctrl; do $(MAKE) -C tests/$$unit ooc || exit 1; done
	$(MAKE) -C flow/ooc_sdram ooc

# LINE COVERAGE UNDER THE TOP-LEVEL TESTBENCH
coverage:
	$(PYTHON) scripts/coverage.py

# EVERY RESULT UNDER runs/, FROM A CLEAN CHECKOUT
# The Rumur models run first beside synthesis only, and synthesis goes first so that CI's pack step
# and the release place and route find one netlist instead of writing it twice at once. CI then
# runs beside the release place and route only, because its steps have time limits; the full-rate
# runs, the full-frame model run, the out-of-context runs and coverage follow it.
# Each step writes build/results/<step>.log and one line of exit status and wall time to
# build/results/times.txt.
RESULTS_JOBS ?= 4
.PHONY: results results-after-ci
results:
	mkdir -p build/results
	rm -f build/results/times.txt
	-$(MAKE) -k -j3 results-model results-model-variants results-synth
	-$(MAKE) -k -j2 results-pnr-release results-after-ci
	-$(MAKE) results-bitstream
	cat build/results/times.txt
	! grep -v ' status 0 ' build/results/times.txt

results-after-ci:
	-$(MAKE) results-ci
	-$(MAKE) -k -j$(RESULTS_JOBS) results-full-frame results-full-rate results-ooc results-coverage

results-%:
	@start=$$(date +%s); $(MAKE) $* > build/results/$*.log 2>&1; status=$$?; \
	    echo "$* status $$status wall $$(( $$(date +%s) - start )) s" >> build/results/times.txt; exit $$status

# FORMAL AND MODEL RUNS
model:
	$(MAKE) -C formal/rumur all

.PHONY: model-variants
model-variants:
	$(MAKE) -C formal/rumur -j4 bad
	$(MAKE) -C formal/rumur selftest

full-frame:
	PYTHONPATH=model $(PYTHON) scripts/run_full_frame.py
	PYTHONPATH=model $(PYTHON) scripts/run_full_frame.py --detector-mode 1

# Whole frames at the stated rates through the top-level testbench, outside CI. A shorter run is
# FULL_RATE_OPTIONS="--lines 64", the pins bit by bit instead of words "--bits".
FULL_RATE_OPTIONS ?=
full-rate:
	$(PYTHON) scripts/run_full_rate.py --record runs/full_rate $(FULL_RATE_OPTIONS)

clean:
	rm -rf build/*

# Exploratory place and route that writes its reports even when a clock misses;
# never used for sign-off.
pnr-explore: synth
	mkdir -p build/pnr/explore$(SEED)
	nextpnr-ecp5 $(DEVICE) --json build/synth/pothos_stem.json --lpf $(LPF) \
	    --placer static --seed $(SEED) --timing-allow-fail $(PNR_OPTIONS) \
	    --report build/pnr/explore$(SEED)/report.json --detailed-timing-report \
	    --write build/pnr/explore$(SEED)/routed.json --textcfg build/pnr/explore$(SEED)/pothos_stem.config \
	    --log build/pnr/explore$(SEED)/nextpnr.log
