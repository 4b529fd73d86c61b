HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SOURCE := $(HERE)
VARIANTS := $(SOURCE)bad
BUILD := $(abspath $(HERE)/../../build/rumur)
LIMIT := 300
VARIANT_LIMIT := 600

RUMUR := rumur --colour off
COMPILE := cc -O2 -mcx16

SLOT_BAD := $(sort $(basename $(notdir $(wildcard $(VARIANTS)/slot_*.sed))))
PIPELINE_BAD := $(sort $(basename $(notdir $(wildcard $(VARIANTS)/pipeline_*.sed))))
STORE_BAD := $(sort $(basename $(notdir $(wildcard $(VARIANTS)/store_*.sed))))

.PHONY: all slot pipeline store bad selftest
.SECONDARY:

all: slot pipeline store

# MODELS
# A run passes only when the verifier exits cleanly, says so, and finishes
# within LIMIT seconds.
define verify
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$(1): stopped after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  grep -A 2 "error trace for" $(BUILD)/$(1).log; \
	  echo "$(1): failed (exit $$status), trace in $(BUILD)/$(1).log"; exit 1; \
	fi; \
	explored=$$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" $(BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ -z "$$explored" ]; then echo "$(1): no state count in the log"; exit 1; fi; \
	echo "$(1): no error, $$explored ($$seconds s wall)"
endef

slot: $(BUILD)/slot_protocol
	$(call verify,slot_protocol)

pipeline: $(BUILD)/acc_pipeline
	$(call verify,acc_pipeline)

store: $(BUILD)/frame_store
	$(call verify,frame_store)

$(BUILD)/%.c: $(SOURCE)%.m
	@mkdir -p $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(COMPILE) -o $@ $< -lpthread

# BROKEN VARIANTS
# Each script in bad/ breaks one rule of its model. The variant counts as
# rejected only when its verifier runs and stops on the message in the
# matching .expect file. A script that no longer changes its model fails.
bad: $(addprefix reject-,$(SLOT_BAD) $(PIPELINE_BAD) $(STORE_BAD))
	@test -n "$(SLOT_BAD)" || { echo "bad: no variant of the slot protocol"; exit 1; }
	@test -n "$(PIPELINE_BAD)" || { echo "bad: no variant of the accumulator pipeline"; exit 1; }
	@test -n "$(STORE_BAD)" || { echo "bad: no variant of the frame store"; exit 1; }
	@echo "bad: all $(words $(SLOT_BAD) $(PIPELINE_BAD) $(STORE_BAD)) variants rejected"

$(BUILD)/bad/slot_%.m: $(SOURCE)slot_protocol.m $(VARIANTS)/slot_%.sed
	@mkdir -p $(BUILD)/bad
	sed -f $(VARIANTS)/slot_$*.sed $< > $@
	@if cmp -s $< $@; then echo "slot_$*: script changes nothing"; rm -f $@; exit 1; fi

$(BUILD)/bad/pipeline_%.m: $(SOURCE)acc_pipeline.m $(VARIANTS)/pipeline_%.sed
	@mkdir -p $(BUILD)/bad
	sed -f $(VARIANTS)/pipeline_$*.sed $< > $@
	@if cmp -s $< $@; then echo "pipeline_$*: script changes nothing"; rm -f $@; exit 1; fi

$(BUILD)/bad/store_%.m: $(SOURCE)frame_store.m $(VARIANTS)/store_%.sed
	@mkdir -p $(BUILD)/bad
	sed -f $(VARIANTS)/store_$*.sed $< > $@
	@if cmp -s $< $@; then echo "store_$*: script changes nothing"; rm -f $@; exit 1; fi

# One thread, so that the first error found does not depend on scheduling.
$(BUILD)/bad/%.c: $(BUILD)/bad/%.m
	$(RUMUR) --threads 1 --output $@ $<

reject-%: $(BUILD)/bad/% $(VARIANTS)/%.expect
	@start=$$(date +%s); \
	timeout $(VARIANT_LIMIT) $< > $<.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	expected=$$(cat $(VARIANTS)/$*.expect); \
	if [ $$status -ne 1 ] || ! grep -q "error(s) found" $<.log || ! grep -q -F -- "$$expected" $<.log; then \
	  echo "$*: not rejected (exit $$status after $$seconds s), log in $<.log"; exit 1; \
	fi; \
	explored=$$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" $<.log | sed 's/^[[:space:]]*//'); \
	echo "$*: rejected, $$expected, $$explored ($$seconds s wall)"

# CHECKS OF THE CHECKS
# Each check above must fail on a bad input: a model with an error, a run
# over the time limit, a harmless variant and a script that matches nothing.
# The slot model runs on one thread for the time limit check, because on an
# idle machine all threads finish it in about a second.
selftest:
	@mkdir -p $(BUILD)/selftest/source
	sed -f $(VARIANTS)/pipeline_no_forward_w2.sed $(SOURCE)acc_pipeline.m > $(BUILD)/selftest/source/acc_pipeline.m
	! $(MAKE) --no-print-directory SOURCE=$(BUILD)/selftest/source/ BUILD=$(BUILD)/selftest pipeline > $(BUILD)/selftest/error.log 2>&1
	grep -q "acc_pipeline: failed" $(BUILD)/selftest/error.log
	! $(MAKE) --no-print-directory LIMIT=1 RUMUR="$(RUMUR) --threads 1" BUILD=$(BUILD)/selftest slot > $(BUILD)/selftest/limit.log 2>&1
	grep -q "slot_protocol: stopped after 1 s" $(BUILD)/selftest/limit.log
	! $(MAKE) --no-print-directory -k VARIANTS=$(VARIANTS)/harmless BUILD=$(BUILD)/selftest bad > $(BUILD)/selftest/bad.log 2>&1
	grep -q "pipeline_comment: not rejected" $(BUILD)/selftest/bad.log
	grep -q "slot_nothing: script changes nothing" $(BUILD)/selftest/bad.log
	grep -q "store_nothing: script changes nothing" $(BUILD)/selftest/bad.log
	@echo "selftest: every check failed on its bad input"
