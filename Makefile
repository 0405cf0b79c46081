TOP := uqm
.DEFAULT_GOAL := flow
THREADS ?= 4
BUILD := build
FLOW ?= $(BUILD)/flow
LOGS := $(FLOW)/logs

include tools/tools.mk

# VIEWS
# Sign-off reads the platform's cell views and LEFs where it has them, and so does the flow, since the two technology
# LEFs name their via rules differently. The SRAM Liberty comes from the kit, because the platform's copy of the
# 1P 512x64 views gives DOUT a capacitance limit of 6.4e-14 pF, which no load can meet.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
sram_libs = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(1).lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef,$(macro).lef,sg13g2_sram))
export SLOW_LIBS := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) $(call sram_libs,slow_1p08V_125C)
export FAST_LIBS := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) $(call sram_libs,fast_1p32V_m55C)
export TYP_LIBS := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell) $(call sram_libs,typ_1p20V_25C)
VIEWS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS)

# DESIGN
RTL_FILES ?= rtl/uqm_pkg.sv $(filter-out rtl/uqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODES := func shift capture
SDC_COMMON := constraints/uqm_common.sdc constraints/uqm_ports.sdc constraints/uqm_scan_groups.sdc
export TOP THREADS
export RESULTS := $(FLOW)

# PROJECT CHECKS
# Clock skew and shift drop mean little before the tree, so the checks take the routed database and its netlist
# once the layout has been built, with the parasitics that the ECO stage extracted last.
ROUTED_DB := $(BUILD)/layout/10_eco.odb
ifneq ($(wildcard $(ROUTED_DB)),)
CHECK_DB := $(ROUTED_DB)
CHECK_NETLIST := $(BUILD)/final/$(TOP).v
SCAN_CHAINS := $(BUILD)/layout/scan_chains.tsv
CHECK_SPEF_SLOW := $(BUILD)/layout/10_slow.spef
CHECK_SPEF_FAST := $(BUILD)/layout/10_fast.spef
CHECK_SPEF_TYP := $(BUILD)/layout/10_nominal.spef
TAPS_DEF := $(BUILD)/final/$(TOP).def
else
CHECK_DB := $(FLOW)/7_place.odb
CHECK_NETLIST := $(FLOW)/7_place.v
SCAN_CHAINS := $(FLOW)/scan_chains.tsv
TAPS_DEF := $(FLOW)/7_place.def
endif
LIMITS := signoff/$(TOP).limits.toml
CHECK_RC := $(PLATFORM_DIR)/setRC.tcl
include checks/checks.mk
include tools/equiv.mk

# A stage runs again only when the content of its inputs changes: its digest file is rewritten only then.
define digest
	@mkdir -p $(LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define pnr_stage
	$(PNR_RUN) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

.PHONY: bench bench_faults $(BENCH_FAULTS) model synth floorplan power place timing route_trial early ci check check_plan check_plan_bad images flow clean_flow \
	release release_signoff FORCE

flow: place timing check equiv

# SYNTHESIS
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlygate* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_antennanp

$(FLOW)/1_synth.sums: $(RTL_FILES) $(VIEWS) tools/synth.tcl constraints/uqm_func.sdc $(SDC_COMMON) FORCE
	$(digest)

$(FLOW)/1_synth.v: $(FLOW)/1_synth.sums
	@mkdir -p $(FLOW)/synth
	SYNTH_DIR=$(FLOW)/synth SDC_FILE=constraints/uqm_func.sdc RTL_FILES="$(RTL_FILES)" \
	SYNTH_LIBS="$(SLOW_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	cp $(FLOW)/synth/$(TOP).v $@

synth: $(FLOW)/1_synth.v

# FLOORPLAN, MACROS AND PINS
$(FLOW)/2_floorplan.sums: $(FLOW)/1_synth.v $(VIEWS) flow/floorplan.tcl flow/macro_roles.tcl flow/libraries.tcl \
		flow/scan_groups.tcl flow/settings/floorplan.tcl flow/settings/scan.tcl constraints/uqm_func.sdc $(SDC_COMMON) FORCE
	$(digest)

$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.sums
	NETLIST=$(FLOW)/1_synth.v SDC_FILE=constraints/uqm_func.sdc $(call pnr_stage,flow/floorplan.tcl,2_floorplan)

floorplan: $(FLOW)/2_floorplan.odb

# SCAN FLOPS
$(FLOW)/3_scan_swap.sums: $(FLOW)/2_floorplan.odb flow/scan_swap.tcl flow/scan_groups.tcl flow/settings/scan.tcl FORCE
	$(digest)

$(FLOW)/3_scan_swap.odb: $(FLOW)/3_scan_swap.sums
	$(call pnr_stage,flow/scan_swap.tcl,3_scan_swap)

# POWER GRID
$(FLOW)/4_power.sums: $(FLOW)/3_scan_swap.odb flow/power.tcl flow/settings/power.tcl FORCE
	$(digest)

$(FLOW)/4_power.odb: $(FLOW)/4_power.sums
	$(call pnr_stage,flow/power.tcl,4_power)

power: $(FLOW)/4_power.odb

# GLOBAL PLACEMENT
$(FLOW)/5_global.sums: $(FLOW)/4_power.odb flow/place_global.tcl flow/settings/place.tcl constraints/uqm_func.sdc $(SDC_COMMON) FORCE
	$(digest)

$(FLOW)/5_global.odb: $(FLOW)/5_global.sums
	SDC_FILE=constraints/uqm_func.sdc $(call pnr_stage,flow/place_global.tcl,5_global)

# SCAN CHAINS
$(FLOW)/6_scan_stitch.sums: $(FLOW)/5_global.odb flow/scan_stitch.tcl flow/scan_groups.tcl flow/settings/scan.tcl \
		constraints/uqm_scan_groups.sdc FORCE
	$(digest)

$(FLOW)/6_scan_stitch.odb: $(FLOW)/6_scan_stitch.sums
	$(call pnr_stage,flow/scan_stitch.tcl,6_scan_stitch)

# DETAILED PLACEMENT
$(FLOW)/7_place.sums: $(FLOW)/6_scan_stitch.odb flow/place_detail.tcl flow/constant_nets.tcl flow/settings/place.tcl constraints/uqm_func.sdc $(SDC_COMMON) FORCE
	$(digest)

$(FLOW)/7_place.odb: $(FLOW)/7_place.sums
	SDC_FILE=constraints/uqm_func.sdc $(call pnr_stage,flow/place_detail.tcl,7_place)

place: $(FLOW)/7_place.odb

# PLACED TIMING BY MODE
$(FLOW)/8_timing_%.rpt: $(FLOW)/7_place.odb flow/report_timing.tcl constraints/uqm_%.sdc $(SDC_COMMON)
	MODE=$* SDC_FILE=constraints/uqm_$*.sdc PNR_SCRIPT=flow/report_timing.tcl $(PNR_STRICT_RUN) > $(LOGS)/8_timing_$*.log 2>&1 \
		|| { tail -20 $(LOGS)/8_timing_$*.log; exit 1; }

# An endpoint may be left open in one mode (scan outputs in func, macro outputs in shift), never in all.
$(FLOW)/8_constrained.ok: $(foreach mode,$(MODES),$(FLOW)/8_timing_$(mode).rpt) flow/check_constrained.tcl
	tclsh flow/check_constrained.tcl $(foreach mode,$(MODES),$(FLOW)/8_unconstrained_$(mode).txt)
	@head -qn 2 $(foreach mode,$(MODES),$(FLOW)/8_timing_$(mode).rpt)
	@touch $@

timing: $(FLOW)/8_constrained.ok

# FLOORPLAN AND SCAN TARGETS
check_plan: $(FLOW)/7_place.odb
	@PLAN_DEF=$(FLOW)/7_place.def $(PNR_RUN) flow/check_plan.tcl > $(LOGS)/check_plan.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL| )" $(LOGS)/check_plan.log; exit $$status

# The bad floorplan must fail, for the reasons that it was written with.
check_plan_bad:
	@mkdir -p $(LOGS)
	@if PLAN_DEF=tests/cases/plan_bad.def $(PNR_RUN) flow/check_plan.tcl > $(LOGS)/check_plan_bad.log 2>&1; then \
		echo "the check passed a bad floorplan"; exit 1; fi
	@for fault in "orientation" "side" "halo"; do \
		grep -q "^FAIL .*$$fault" $(LOGS)/check_plan_bad.log || { echo "no $$fault fault found"; exit 1; }; done
	@grep "^FAIL" $(LOGS)/check_plan_bad.log

check: check_plan check_plan_bad

# TRIAL ROUTE
route_trial: $(FLOW)/7_place.odb
	$(call pnr_stage,flow/route_trial.tcl,9_route_trial)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/9_route_trial.log

# SIGN-OFF
$(BUILD)/synth/$(TOP).v: $(FLOW)/1_synth.v
	@mkdir -p $(dir $@)
	cp $< $@

early: $(FLOW)/7_place.odb $(BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --early $(FLOW)/7_place.def --out $(BUILD)/signoff/$(TOP)_early -j $(THREADS)

# VERIFICATION
# The bench runs on the RTL in the sign-off command, with its coverage and the mutants drawn from it.
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(TOP)_bench -j $(THREADS)

# One-line faults of the RTL that the bench once let pass (tests/cases/bench_fault_*.patch). Each runs on a patched
# copy of the RTL in the four-state simulator and passes only when the bench fails the run named in the patch's
# "Run:" line with a line that matches its "Message:" pattern. A run that does not compile or that ends without the
# bench's verdict fails too.
BENCH_FAULT_DIR := $(BUILD)/bench_faults
BENCH_FAULTS := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/bench_fault_*.patch))
BENCH_MODELS := $(CELL_MODELS) $(filter-out %2P_512x16_c2_bm_bist.v,$(MACRO_MODELS))
bench_faults: $(BENCH_FAULTS)
$(BENCH_FAULTS): %: tests/cases/%.patch
	$(call need,SIM_RUN)
	@rm -rf $(BENCH_FAULT_DIR)/$@
	@mkdir -p $(BENCH_FAULT_DIR)/$@
	@cp -r rtl $(BENCH_FAULT_DIR)/$@/
	@patch -s -p1 -d $(BENCH_FAULT_DIR)/$@ < $<
	@run=$$(sed -n 's/^Run: //p' $<); test -n "$$run" || { echo "$< names no run"; exit 1; }; \
	    printf '%s\n' +define+FUNCTIONAL $(addprefix $(BENCH_FAULT_DIR)/$@/,$(RTL_FILES)) $(BENCH_MODELS) \
	    $$(cat tb/files.f) +test=$$run > $(BENCH_FAULT_DIR)/$@/files.f
	@log=$(BENCH_FAULT_DIR)/$@/run.log; message=$$(sed -n 's/^Message: //p' $<); echo "$$log"; \
	    test -n "$$message" || { echo "  $< gives no message"; exit 1; }; \
	    $(call SIM_RUN,uqm_tb,$(BENCH_FAULT_DIR)/$@/files.f) > $$log 2>&1; \
	    grep -E '^BENCH|^ERROR' $$log | head -4 | sed 's/^/  /'; \
	    grep -q '^BENCH FAIL' $$log || { echo "  no BENCH FAIL on the bad input"; exit 1; }; \
	    grep -q "^ERROR.*$$message" $$log || { echo "  failed without '$$message'"; exit 1; }; \
	    echo "  failed on the bad input, as it must"

# Protocol models, outside CI.
model:
	$(MAKE) -C model

# CI
# Two steps run side by side, so that CI stays within 8 threads. -k lets every step that does not depend on a failed
# one still run, so that one landing shows all its faults.
CI_STEPS := bench bench_faults place timing check equiv equiv_bad early
ci:
	$(MAKE) -k -j 2 $(CI_STEPS)

# RELEASE
# The release run, from a clean checkout: every step runs and the target fails if any one did.
RELEASE_STEPS := ci signoff release_signoff handoff handoff_bad model
release:
	@status=0; for step in $(RELEASE_STEPS); do \
	    echo "== $$step"; $(MAKE) --no-print-directory $$step SIGNOFF_FLAGS=--record || { status=1; echo "== $$step failed"; }; \
	done; exit $$status

release_signoff: layout $(BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --release --out $(BUILD)/signoff/$(TOP)_release -j 8

# PICTURES
images: $(FLOW)/7_place.odb
	IMAGE_DEF=$(FLOW)/7_place.def IMAGE_FILE=$(FLOW)/7_place.png IMAGE_RESOLUTION=3 $(IMAGE_RUN) flow/image.tcl > $(LOGS)/image.log 2>&1

clean_flow:
	rm -rf $(FLOW)

FORCE:

include flow/backend.mk
include flow/handoff.mk
