# REFERENCE
EQUIV_DIR := $(BUILD)/equiv
EQUIV_REF := $(EQUIV_DIR)/ref.v
SYNTH_STAGES ?= $(FLOW)/synth/stages
export EQUIV_LIBS := $(SLOW_LIBS)
export EQUIV_PORTS := scan_out
export EQUIV_CONSTANTS := scan_en: 0, test_mode: 0
export EQUIV_BUDGET ?= 840

# The reference and the checks run again on every call, so that a result kept from another netlist or another
# RTL can never pass unseen. The RTL ties the scan outputs low and the layout drives them from the chains, so they
# leave both sides.
equiv_ref:
	@mkdir -p $(EQUIV_DIR)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(EQUIV_PORTS)) \
		--threads $(THREADS) --findings $(EQUIV_REF).findings -o $(EQUIV_REF) $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# SYNTHESIZED AND PLACED NETLISTS
equiv_synth: $(FLOW)/1_synth.v equiv_ref
	tools/equiv_check.sh $(EQUIV_DIR)/synth $(FLOW)/1_synth.v $(EQUIV_REF) $(SYNTH_STAGES)

equiv: $(FLOW)/7_place.odb equiv_ref
	tools/equiv_check.sh $(EQUIV_DIR)/place $(FLOW)/7_place.v $(EQUIV_REF) $(SYNTH_STAGES)

# COMPLEMENTED GATE
# The placed netlist with the gate in front of one output register complemented must be found not equivalent
# (exit 1). No answer within the budget, or a refused input, fails the target.
EQUIV_BAD_PORTS := in_ready eg_valid dbru_valid eg_start eg_end

equiv_bad: $(FLOW)/7_place.odb equiv_ref
	python3 tests/cases/equiv_complement_gate.py $(addprefix --port ,$(EQUIV_BAD_PORTS)) \
		$(FLOW)/7_place.v $(EQUIV_DIR)/bad.v
	@status=0; tools/equiv_check.sh $(EQUIV_DIR)/bad $(EQUIV_DIR)/bad.v $(EQUIV_REF) $(SYNTH_STAGES) || status=$$?; \
		if [ $$status -ne 1 ]; then echo "the complemented gate gave exit $$status, not 1"; exit 1; fi

.PHONY: equiv equiv_ref equiv_synth equiv_bad
