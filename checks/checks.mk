# INPUTS FROM THE FLOW
# CHECK_DB is the routed database (the placed one until there is a route), CHECK_NETLIST its netlist with scan,
# SCAN_CHAINS the stitching stage's chain map, LIMITS the limits file with the supply taps and TAPS_DEF the layout
# that must hold them. The flow also gives SLOW_LIBS, FAST_LIBS, TYP_LIBS, TECH_LEF, CELL_LEF, MACRO_LEFS and CHECK_RC
# (layer resistance and capacitance), and may give CHECK_SPEF_SLOW, CHECK_SPEF_FAST and CHECK_SPEF_TYP, and
# WORKLOAD_ACTIVITY with WORKLOAD_SCOPE for the functional drop map. tools/tools.mk sets PNR_RUN, SIM_RUN and GATESIM_RUN.

CHECKS_DIR ?= build/checks
POWER_TAPS ?= $(CHECKS_DIR)/power_taps.toml
PYTHON ?= python3
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES ?= rtl/uqm_pkg.sv $(filter-out rtl/uqm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_RTL_FILES ?= $(RTL_FILES)
CELL_MODELS ?= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MACRO_MODELS ?= $(foreach macro,1P_512x64 2P_512x16 2P_512x32,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# LIMITS
SKEW_LIMIT_NS = 0.6
MACRO_LEAD_LIMIT_NS = 0.2
HOLD_SHARE_LIMIT_PCT = 8
HOLD_PREFIX = hold
UTILIZATION_MIN_PCT = 50
UTILIZATION_MAX_PCT = 54
CHAIN_BALANCE_LIMIT_PCT = 5
DROP_LIMIT_PCT = 2
DROP_LOAD_SCALE = 1.25
DROP_SUPPLY_V = 1.2
DROP_TAP_SIZE_UM = 10
DROP_DEFAULT_ACTIVITY = 0.1
DROP_FULL_SCALE_MV = $(shell awk 'BEGIN { print $(DROP_LIMIT_PCT) * $(DROP_SUPPLY_V) * 10 / $(DROP_LOAD_SCALE) }')

FUNC_CLOCKS = clk
SHIFT_CLOCKS = shift_clk0 shift_clk1 shift_clk2 shift_clk3
SHIFT_LOADS = shift0 shift1 shift2 shift3

# RECIPE FUNCTIONS
# $(call need,VARIABLES) stops a recipe when one of them is empty.
need = @$(foreach variable,$(1),$(if $($(variable)),,echo "$(variable) is not set"; exit 1;)) true

# $(call logged,LOG,COMMAND) runs COMMAND into LOG, shows its verdict lines and keeps its status.
logged = { echo "$(1)"; $(2) > $(1) 2>&1; code=$$?; grep -E '^(FIGURE|FAIL|PASS)|^chain |FAIL:|PASS$$|[Ee]rror|ERROR' $(1) | sed 's/^/  /'; test $$code -eq 0; }

# $(call fails,LOG,COMMAND,TEXT) passes only when COMMAND fails and LOG holds TEXT.
fails = { echo "$(1)"; if $(2) > $(1) 2>&1; then echo "  passed on a bad input"; exit 1; fi; \
    grep -E '^(FIGURE|FAIL)|FAIL:|^  first|$(3)' $(1) | sed 's/^/  /'; \
    grep -q '$(3)' $(1) || { echo "  failed without '$(3)'"; exit 1; }; echo "  failed on the bad input, as it must"; }

layout_env = CHECK_DB=$(1) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" CHECK_RC=$(CHECK_RC)

skew = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(3)" CHECK_CLOCKS="$(4)" CHECK_SPEF=$(5) \
    CHECK_SDC=constraints/uqm_$(1).sdc SKEW_LIMIT=$(SKEW_LIMIT_NS) \
    MACRO_LEAD_LIMIT=$(MACRO_LEAD_LIMIT_NS) $(call layout_env,$(6)) $(PNR_RUN) checks/clock_skew.tcl

drop = DROP_LOAD=$(1) CHECK_LIBS="$(TYP_LIBS)" CHECK_SPEF=$(CHECK_SPEF_TYP) CHECK_SDC=constraints/uqm_func.sdc \
    CHECK_TAPS=$(3) CHECK_OUT=$(CHECKS_DIR)/$(2) CHECK_ACTIVITY=$(WORKLOAD_ACTIVITY) CHECK_ACTIVITY_SCOPE=$(WORKLOAD_SCOPE) \
    DROP_SUPPLY=$(DROP_SUPPLY_V) DROP_LOAD_SCALE=$(DROP_LOAD_SCALE) DROP_LIMIT=$(DROP_LIMIT_PCT) \
    DROP_TAP_SIZE=$(DROP_TAP_SIZE_UM) DROP_DEFAULT_ACTIVITY=$(DROP_DEFAULT_ACTIVITY) \
    $(call layout_env,$(CHECK_DB)) $(PNR_RUN) checks/shift_drop.tcl

# $(call case_db,NAME) is the damaged copy of the database that a bad input makes.
case_db = $(CHECKS_DIR)/cases/$(1)$(suffix $(CHECK_DB))
make_case = CASE_DB=$(call case_db,$(2)) CHECK_LIBS="$(SLOW_LIBS)" HOLD_PREFIX=$(HOLD_PREFIX) \
    $(call layout_env,$(CHECK_DB)) $(PNR_RUN) tests/cases/$(1)

.PHONY: checks checks_bad check_xcheck check_xcheck_netlist check_scan_shift check_skew check_hold_share \
    check_utilization check_chains check_taps check_drop check_xcheck_bad check_scan_shift_bad check_skew_bad \
    check_hold_share_bad check_utilization_bad check_chains_bad check_taps_bad check_drop_bad

checks: check_xcheck check_xcheck_netlist check_scan_shift check_skew check_hold_share check_utilization \
    check_chains check_taps check_drop

checks_bad: check_xcheck_bad check_scan_shift_bad check_skew_bad check_hold_share_bad check_utilization_bad \
    check_chains_bad check_taps_bad check_drop_bad

# RESET X CHECK
check_xcheck:
	$(call need,SIM_RUN)
	@mkdir -p $(CHECKS_DIR)/xcheck
	@printf '%s\n' +define+FUNCTIONAL $(XCHECK_RTL_FILES) $(foreach model,$(CELL_MODELS) $(MACRO_MODELS),"-v $(model)") \
	    checks/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/rtl.f
	@$(call logged,$(CHECKS_DIR)/xcheck/rtl.log,$(call SIM_RUN,uqm_xcheck_tb,$(CHECKS_DIR)/xcheck/rtl.f)) \
	    && grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/rtl.log

check_xcheck_netlist:
	$(call need,GATESIM_RUN CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/xcheck
	@printf '%s\n' +define+FUNCTIONAL $(CHECK_NETLIST) $(foreach model,$(CELL_MODELS) $(MACRO_MODELS),"-v $(model)") \
	    checks/xcheck_tb.sv > $(CHECKS_DIR)/xcheck/netlist.f
	@$(call logged,$(CHECKS_DIR)/xcheck/netlist.log,$(call GATESIM_RUN,uqm_xcheck_tb,$(CHECKS_DIR)/xcheck/netlist.f)) \
	    && grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/netlist.log

# The RTL is copied and patched, since the bad input is a reset taken out of it.
check_xcheck_bad:
	$(call need,SIM_RUN)
	@rm -rf $(CHECKS_DIR)/xcheck_bad
	@mkdir -p $(CHECKS_DIR)/xcheck_bad
	@cp -r rtl $(CHECKS_DIR)/xcheck_bad/
	@patch -s -p1 -d $(CHECKS_DIR)/xcheck_bad < tests/cases/xcheck_dbru_valid_reset.patch
	@printf '%s\n' +define+FUNCTIONAL $(addprefix $(CHECKS_DIR)/xcheck_bad/,$(RTL_FILES)) \
	    $(foreach model,$(CELL_MODELS) $(MACRO_MODELS),"-v $(model)") checks/xcheck_tb.sv > $(CHECKS_DIR)/xcheck_bad/rtl.f
	@$(call fails,$(CHECKS_DIR)/xcheck_bad/rtl.log,$(call SIM_RUN,uqm_xcheck_tb,$(CHECKS_DIR)/xcheck_bad/rtl.f),dbru_valid unknown)

# SCAN SHIFT SIMULATION
# $(call scan_shift_files,FOLDER,CHAIN_MAP) writes the chain table and the file list for one run.
scan_shift_files = mkdir -p $(1) && $(PYTHON) checks/scan_shift.py $(2) $(1)/chains.svh \
    && printf '%s\n' +define+FUNCTIONAL $(CHECK_NETLIST) $(foreach model,$(CELL_MODELS) $(MACRO_MODELS),"-v $(model)") \
    +incdir+$(1) checks/scan_shift_tb.sv > $(1)/files.f

check_scan_shift:
	$(call need,GATESIM_RUN CHECK_NETLIST SCAN_CHAINS)
	@$(call scan_shift_files,$(CHECKS_DIR)/scan_shift,$(SCAN_CHAINS))
	@$(call logged,$(CHECKS_DIR)/scan_shift/run.log,$(call GATESIM_RUN,uqm_scan_shift_tb,$(CHECKS_DIR)/scan_shift/files.f)) \
	    && grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift/run.log

check_scan_shift_bad:
	$(call need,GATESIM_RUN CHECK_NETLIST SCAN_CHAINS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	@awk -f tests/cases/scan_chains_swapped.awk $(SCAN_CHAINS) > $(CHECKS_DIR)/scan_shift_bad/scan_chains.tsv
	@$(call scan_shift_files,$(CHECKS_DIR)/scan_shift_bad,$(CHECKS_DIR)/scan_shift_bad/scan_chains.tsv)
	@$(call fails,$(CHECKS_DIR)/scan_shift_bad/run.log,$(call GATESIM_RUN,uqm_scan_shift_tb,$(CHECKS_DIR)/scan_shift_bad/files.f),chain 0 .* FAIL)

# CLOCK SKEW
check_skew:
	$(call need,PNR_RUN CHECK_DB SLOW_LIBS FAST_LIBS CHECK_RC)
	@mkdir -p $(CHECKS_DIR)/skew
	@status=0; \
	$(call logged,$(CHECKS_DIR)/skew/func_slow.log,$(call skew,func,slow,$(SLOW_LIBS),$(FUNC_CLOCKS),$(CHECK_SPEF_SLOW),$(CHECK_DB))) || status=1; \
	$(call logged,$(CHECKS_DIR)/skew/func_fast.log,$(call skew,func,fast,$(FAST_LIBS),$(FUNC_CLOCKS),$(CHECK_SPEF_FAST),$(CHECK_DB))) || status=1; \
	$(call logged,$(CHECKS_DIR)/skew/shift_slow.log,$(call skew,shift,slow,$(SLOW_LIBS),$(SHIFT_CLOCKS),$(CHECK_SPEF_SLOW),$(CHECK_DB))) || status=1; \
	$(call logged,$(CHECKS_DIR)/skew/shift_fast.log,$(call skew,shift,fast,$(FAST_LIBS),$(SHIFT_CLOCKS),$(CHECK_SPEF_FAST),$(CHECK_DB))) || status=1; \
	exit $$status

check_skew_bad:
	$(call need,PNR_RUN CHECK_DB SLOW_LIBS CHECK_RC)
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call logged,$(CHECKS_DIR)/cases/clock_skew.log,$(call make_case,clock_skew_late_flop.tcl,clock_skew))
	@$(call fails,$(CHECKS_DIR)/cases/clock_skew_check.log,$(call skew,func,slow,$(SLOW_LIBS),$(FUNC_CLOCKS),,$(call case_db,clock_skew)),FAIL clk skew)
	@$(call logged,$(CHECKS_DIR)/cases/macro_clock.log,$(call make_case,macro_clock_early.tcl,macro_clock))
	@$(call fails,$(CHECKS_DIR)/cases/macro_clock_check.log,$(call skew,func,slow,$(SLOW_LIBS),$(FUNC_CLOCKS),,$(call case_db,macro_clock)),FAIL clk macro clock lead)

# HOLD CELL SHARE
hold_share = CHECK_LIBS="$(SLOW_LIBS)" HOLD_PREFIX=$(HOLD_PREFIX) HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT_PCT) \
    $(call layout_env,$(1)) $(PNR_RUN) checks/hold_share.tcl

check_hold_share:
	$(call need,PNR_RUN CHECK_DB SLOW_LIBS)
	@mkdir -p $(CHECKS_DIR)
	@$(call logged,$(CHECKS_DIR)/hold_share.log,$(call hold_share,$(CHECK_DB)))

check_hold_share_bad:
	$(call need,PNR_RUN CHECK_DB SLOW_LIBS)
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call logged,$(CHECKS_DIR)/cases/hold_share.log,$(call make_case,hold_share_padded.tcl,hold_share))
	@$(call fails,$(CHECKS_DIR)/cases/hold_share_check.log,$(call hold_share,$(call case_db,hold_share)),FAIL hold cells)

# UTILIZATION
utilization = CHECK_LIBS="$(SLOW_LIBS)" UTILIZATION_MIN=$(UTILIZATION_MIN_PCT) UTILIZATION_MAX=$(UTILIZATION_MAX_PCT) \
    $(call layout_env,$(1)) $(PNR_RUN) checks/utilization.tcl

check_utilization:
	$(call need,PNR_RUN CHECK_DB SLOW_LIBS)
	@mkdir -p $(CHECKS_DIR)
	@$(call logged,$(CHECKS_DIR)/utilization.log,$(call utilization,$(CHECK_DB)))

check_utilization_bad:
	$(call need,PNR_RUN CHECK_DB SLOW_LIBS)
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call logged,$(CHECKS_DIR)/cases/utilization.log,$(call make_case,utilization_cut_core.tcl,utilization))
	@$(call fails,$(CHECKS_DIR)/cases/utilization_check.log,$(call utilization,$(call case_db,utilization)),FAIL utilization)

# SCAN CHAINS
chains = CHECK_LIBS="$(SLOW_LIBS)" SCAN_CHAINS=$(1) CHAIN_BALANCE_LIMIT=$(CHAIN_BALANCE_LIMIT_PCT) \
    $(call layout_env,$(CHECK_DB)) $(PNR_RUN) checks/scan_chains.tcl

check_chains:
	$(call need,PNR_RUN CHECK_DB SLOW_LIBS SCAN_CHAINS)
	@mkdir -p $(CHECKS_DIR)
	@$(call logged,$(CHECKS_DIR)/chains.log,$(call chains,$(SCAN_CHAINS)))

check_chains_bad:
	$(call need,PNR_RUN CHECK_DB SLOW_LIBS SCAN_CHAINS)
	@mkdir -p $(CHECKS_DIR)/cases
	@awk -f tests/cases/scan_chains_regrouped.awk $(SCAN_CHAINS) $(SCAN_CHAINS) > $(CHECKS_DIR)/cases/scan_chains.tsv
	@$(call fails,$(CHECKS_DIR)/cases/chains_check.log,$(call chains,$(CHECKS_DIR)/cases/scan_chains.tsv),is clocked by group)

# SUPPLY TAPS
# The drop analysis is fed only at the taps that the limits give, once each is seen on its strap and supply pin.
$(POWER_TAPS): $(LIMITS) $(TAPS_DEF) checks/power_taps.py
	$(call need,LIMITS TAPS_DEF)
	@mkdir -p $(dir $@)
	@$(call logged,$(CHECKS_DIR)/power_taps.log,$(PYTHON) checks/power_taps.py $(LIMITS) $(TAPS_DEF) $@)

check_taps: $(POWER_TAPS)

check_taps_bad:
	$(call need,TAPS_DEF)
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call fails,$(CHECKS_DIR)/cases/power_taps_check.log,$(PYTHON) checks/power_taps.py tests/cases/power_taps_moved.toml $(TAPS_DEF) $(CHECKS_DIR)/cases/power_taps_moved.toml,VSS tap TopMetal1 (1097.58, 41.34) is on no VSS pin shape)
	@grep -q 'VDD tap TopMetal1 (547.58, 1645.64) is on no VDD strap' $(CHECKS_DIR)/cases/power_taps_check.log \
	    || { echo "  the moved VDD tap was not found"; exit 1; }

# SHIFT AND FUNCTIONAL DROP
# Each load writes the pin voltages of both rails, drawn as maps with red at the limit.
drop_maps = for net in VDD VSS; do \
    nominal=$$( [ $$net = VDD ] && echo $(DROP_SUPPLY_V) || echo 0 ); \
    $(PYTHON) checks/drop_map.py $(CHECKS_DIR)/$(2)/$(1)_$$net.csv $(CHECKS_DIR)/$(2)/$(1)_$$net.vsrc \
        $(CHECKS_DIR)/$(2)/$(1)_$$net.png --nominal $$nominal --full-scale-mv $(DROP_FULL_SCALE_MV) | sed 's/^/  /'; done

check_drop: $(POWER_TAPS)
	$(call need,PNR_RUN CHECK_DB TYP_LIBS CHECK_RC POWER_TAPS)
	@mkdir -p $(CHECKS_DIR)/drop
	@status=0; \
	for load in $(SHIFT_LOADS) func; do \
	    rm -f $(CHECKS_DIR)/drop/$${load}_*.csv; \
	    $(call logged,$(CHECKS_DIR)/drop/$$load.log,$(call drop,$$load,drop,$(POWER_TAPS))) || status=1; \
	    if [ -f $(CHECKS_DIR)/drop/$${load}_VSS.csv ]; then $(call drop_maps,$${load},drop); else status=1; fi; \
	done; \
	exit $$status

check_drop_bad: $(POWER_TAPS)
	$(call need,PNR_RUN CHECK_DB TYP_LIBS CHECK_RC POWER_TAPS)
	@mkdir -p $(CHECKS_DIR)/cases
	@rm -f $(CHECKS_DIR)/cases/shift0_*.csv
	@awk -f tests/cases/power_taps_one_point.awk $(POWER_TAPS) > $(CHECKS_DIR)/cases/power_taps.toml
	@$(call fails,$(CHECKS_DIR)/cases/drop_check.log,$(call drop,shift0,cases,$(CHECKS_DIR)/cases/power_taps.toml),FAIL shift0 drop)
	@$(call drop_maps,shift0,cases)
