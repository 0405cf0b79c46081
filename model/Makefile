RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../build/model

RUMUR_FLAGS := --deadlock-detection off --pack-state off
CFLAGS := -O2 -mcx16

MODELS := segments pipeline pipeline_eco
SEGMENTS_FAULTS := 1 2 3 4 5 6 7 8 9 10
PIPELINE_FAULTS := 1 2 3 4 5 6 7 8
PIPELINE_ECO_FAULTS := 1 4 5 9 10 11 13 14 15 16 17 18 19

.PHONY: all check faults clean
.SECONDARY:
.DELETE_ON_ERROR:

all: check faults

# MODELS AS DESIGNED

check: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

# Fault runs take one thread, so that they report the same trace every time.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  sed -n '/error trace for the error/{n;n;p}' $(BUILD)/$*.log; echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; \
	fi
	@grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@

# SEEDED FAULTS
# Every seeded fault must end in an error, or the checks prove nothing.

faults: $(SEGMENTS_FAULTS:%=$(BUILD)/segments-fault%.caught) $(PIPELINE_FAULTS:%=$(BUILD)/pipeline-fault%.caught) \
        $(PIPELINE_ECO_FAULTS:%=$(BUILD)/pipeline_eco-fault%.caught)

$(BUILD)/segments-fault%.m: segments.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q "^  FAULT: $*;" $@

$(BUILD)/pipeline-fault%.m: pipeline.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q "^  FAULT: $*;" $@

$(BUILD)/pipeline_eco-fault%.m: pipeline_eco.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q "^  FAULT: $*;" $@

$(BUILD)/%.caught: $(BUILD)/%
	@rm -f $@
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$*: fault not caught"; exit 1; fi; \
	if ! grep -q "error trace for the error" $(BUILD)/$*.log; then echo "$*: verifier failed, see $(BUILD)/$*.log"; exit 1; fi
	@echo "$*: caught, $$(sed -n '/error trace for the error/{n;n;p}' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')" | tee $@

clean:
	rm -rf $(BUILD)
