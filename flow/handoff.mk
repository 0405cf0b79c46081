# HAND-OFF VIEWS FOR CHIP INTEGRATION
HANDOFF := $(BUILD)/handoff
EXTRACTION_CORNERS := slow nominal fast
DROP_LOADS := $(SHIFT_LOADS) func
DROP_DIR := $(CHECKS_DIR)/drop
HANDOFF_SCAN := $(HANDOFF)/scan/$(TOP)_scan_chains.tsv
HANDOFF_DROP := $(foreach load,$(DROP_LOADS),$(foreach rail,VDD VSS,$(HANDOFF)/drop/$(load)_$(rail).png \
	$(HANDOFF)/drop/$(load)_$(rail)_tiles.csv))

HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP).png \
	$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_pins.csv \
	$(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) \
	$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_physical.v \
	$(foreach corner,$(EXTRACTION_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) \
	$(HANDOFF_SCAN) $(HANDOFF)/scan/$(TOP)_scan_summary.txt \
	$(HANDOFF)/drop/drop_summary.csv $(HANDOFF_DROP)

define copy_view
	@mkdir -p $(@D)
	cp $(1) $@
endef

.PHONY: handoff handoff_bad

handoff: $(HANDOFF)/MANIFEST
	@tail -n 2 $(HANDOFF)/scan/$(TOP)_scan_summary.txt
	@cat $(LAYOUT_LOGS)/12_drop_tables.log

# LAYOUT
$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).gds
	$(call copy_view,$<)

$(HANDOFF)/$(TOP).def: $(FINAL)/$(TOP).def
	$(call copy_view,$<)

$(HANDOFF)/$(TOP).png: $(FINAL)/$(TOP).png
	$(call copy_view,$<)

# ABSTRACT
$(HANDOFF)/$(TOP).lef: $(FINAL)/$(TOP).def flow/abstract.py
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	$(PYTHON) flow/abstract.py $(FINAL)/$(TOP).lef $(TECH_LEF) $@ > $(LAYOUT_LOGS)/12_abstract.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/12_abstract.log; rm -f $@; exit 1; }

abstract_check = $(PYTHON) checks/abstract_lef.py $(1) --def $(FINAL)/$(TOP).def --settings flow/settings/floorplan.tcl \
	--taps $(POWER_TAPS) --pins $(2)

$(HANDOFF)/$(TOP)_pins.csv: $(HANDOFF)/$(TOP).lef checks/abstract_lef.py flow/settings/floorplan.tcl $(POWER_TAPS)
	@$(call logged,$(LAYOUT_LOGS)/12_abstract_check.log,$(call abstract_check,$<,$@)) || { rm -f $@; exit 1; }

# TIMING MODELS, NETLISTS, PARASITICS AND CONSTRAINTS
$(HANDOFF)/$(TOP)_%.lib: $(FINAL)/$(TOP)_%.lib
	$(call copy_view,$<)

$(HANDOFF)/$(TOP).v: $(LAYOUT)/10_eco.odb flow/handoff.tcl
	@mkdir -p $(@D)
	$(call layout_stage,flow/handoff.tcl,12_netlist,HANDOFF=$(HANDOFF))

$(HANDOFF)/$(TOP)_physical.v: $(FINAL)/$(TOP).def
	$(call copy_view,$(FINAL)/$(TOP)_power.v)

$(HANDOFF)/$(TOP)_%.spef: $(LAYOUT)/10_eco.odb
	$(call copy_view,$(LAYOUT)/10_$*.spef)

$(HANDOFF)/$(TOP)_%.sdc: $(FINAL)/$(TOP).def
	$(call copy_view,$(FINAL)/$(TOP)_$*.sdc)

# SCAN GROUPS AND CHAINS
# The chains are traced through the routed database, and the trace must agree with the stitching stage's map.
scan_trace = CHECK_LIBS="$(SLOW_LIBS)" SCAN_MAP=$(2) $(call layout_env,$(1)) $(PNR_RUN) checks/scan_map.tcl
scan_compare = $(PYTHON) checks/scan_map.py $(1) $(2) $(3) --balance-limit $(CHAIN_BALANCE_LIMIT_PCT)

$(HANDOFF_SCAN): $(ROUTED_DB) checks/scan_map.tcl checks/design.tcl checks/clock_groups.tcl flow/settings/scan.tcl
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@$(call logged,$(LAYOUT_LOGS)/12_scan_trace.log,$(call scan_trace,$(ROUTED_DB),$@)) || { rm -f $@; exit 1; }

$(HANDOFF)/scan/$(TOP)_scan_summary.txt: $(HANDOFF_SCAN) checks/scan_map.py
	@$(call logged,$(LAYOUT_LOGS)/12_scan_map.log,$(call scan_compare,$<,$(LAYOUT)/scan_chains.tsv,$@)) \
		|| { rm -f $@; exit 1; }

# DROP MAPS AND TABLES
# The drop check runs in a make of its own, so that it finds the routed database that this one may just have built.
$(DROP_DIR)/maps.done: $(ROUTED_DB) checks/shift_drop.tcl checks/drop_map.py checks/design.tcl checks/clock_groups.tcl
	@rm -f $@
	$(MAKE) --no-print-directory check_drop
	@touch $@

$(HANDOFF)/drop/drop_summary.csv: $(DROP_DIR)/maps.done checks/drop_tables.py
	@mkdir -p $(@D)
	cp $(foreach load,$(DROP_LOADS),$(DROP_DIR)/$(load)_VDD.png $(DROP_DIR)/$(load)_VSS.png) $(@D)/
	$(PYTHON) checks/drop_tables.py $(DROP_DIR) $(@D) --loads $(DROP_LOADS) --supply $(DROP_SUPPLY_V) \
		--scale $(DROP_LOAD_SCALE) --limit $(DROP_LIMIT_PCT) --full-scale-mv $(DROP_FULL_SCALE_MV) \
		> $(LAYOUT_LOGS)/12_drop_tables.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/12_drop_tables.log; rm -f $@; exit 1; }

$(HANDOFF_DROP): $(HANDOFF)/drop/drop_summary.csv

# MANIFEST
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > MANIFEST.new && mv MANIFEST.new MANIFEST

# BAD INPUTS
# In copies of the routed database two flops trade places, which the trace must find against the stitching map,
# and a scan data pin is left open, which the trace itself must fail on. The abstract loses a supply tap.
scan_case = CASE_DB=$(CHECKS_DIR)/cases/$(2).odb SCAN_CHAINS=$(LAYOUT)/scan_chains.tsv CHECK_LIBS="$(SLOW_LIBS)" \
	$(call layout_env,$(ROUTED_DB)) $(PNR_RUN) tests/cases/$(1)

handoff_bad: $(ROUTED_DB) $(HANDOFF)/$(TOP).lef
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call logged,$(CHECKS_DIR)/cases/scan_map_swapped.log,$(call scan_case,scan_map_swapped_flops.tcl,scan_map_swapped))
	@$(call logged,$(CHECKS_DIR)/cases/scan_map_swapped_trace.log,$(call scan_trace,$(CHECKS_DIR)/cases/scan_map_swapped.odb,$(CHECKS_DIR)/cases/scan_map_swapped.tsv))
	@$(call fails,$(CHECKS_DIR)/cases/scan_map_swapped_check.log,$(call scan_compare,$(CHECKS_DIR)/cases/scan_map_swapped.tsv,$(LAYOUT)/scan_chains.tsv,$(CHECKS_DIR)/cases/scan_map_swapped.txt),chain 0: position 1 is)
	@$(call logged,$(CHECKS_DIR)/cases/scan_map_open.log,$(call scan_case,scan_map_open_hop.tcl,scan_map_open))
	@$(call fails,$(CHECKS_DIR)/cases/scan_map_open_trace.log,$(call scan_trace,$(CHECKS_DIR)/cases/scan_map_open.odb,$(CHECKS_DIR)/cases/scan_map_open.tsv),chain 9: .* reaches neither)
	@awk -f tests/cases/abstract_lost_tap.awk $(HANDOFF)/$(TOP).lef > $(CHECKS_DIR)/cases/abstract.lef
	@$(call fails,$(CHECKS_DIR)/cases/abstract_check.log,$(call abstract_check,$(CHECKS_DIR)/cases/abstract.lef,$(CHECKS_DIR)/cases/abstract_pins.csv),VSS has 4 TopMetal1 taps)

# MODEL AGAINST SIGN-OFF
# The model is timed alone at each corner on the paths of sign-off's worst port items. The clock latencies are the
# mean arrivals of clk at the registers in sign-off's clock check of the released layout.
MODEL_LATENCY_slow := 2.135
MODEL_LATENCY_typ := 1.375
MODEL_LATENCY_fast := 0.944
MODEL_CELL_LIB_slow := $(word 1,$(SLOW_LIBS))
MODEL_CELL_LIB_typ := $(word 1,$(TYP_LIBS))
MODEL_CELL_LIB_fast := $(word 1,$(FAST_LIBS))

.PHONY: model_ports
model_ports: $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
	@mkdir -p $(CHECKS_DIR)/model_ports
	@for corner in $(CORNERS); do \
	    case $$corner in slow) latency=$(MODEL_LATENCY_slow); cells=$(MODEL_CELL_LIB_slow);; \
	        typ) latency=$(MODEL_LATENCY_typ); cells=$(MODEL_CELL_LIB_typ);; \
	        fast) latency=$(MODEL_LATENCY_fast); cells=$(MODEL_CELL_LIB_fast);; esac; \
	    CELL_LIB=$$cells MODEL_LIB=$(HANDOFF)/$(TOP)_$$corner.lib CLOCK_LATENCY=$$latency \
	        sta -no_init -exit checks/model_ports.tcl > $(CHECKS_DIR)/model_ports/$$corner.log 2>&1 \
	        || { tail -20 $(CHECKS_DIR)/model_ports/$$corner.log; exit 1; }; \
	    echo "$$corner:" $$(grep -E 'slack \(' $(CHECKS_DIR)/model_ports/$$corner.log | awk '{ printf "%s ", $$1 }'); \
	done
