# FUNCTIONAL ECO ON THE RELEASED LAYOUT
# The patched RTL is synthesized as release 1.0 was, its changed cones are copied into the released routed database,
# and the result is placed, routed, repaired and written out beside the release under build/eco.
ECO_SYNTH := $(ECO)/synth
ECO_CONES := $(ECO)/cones
ECO_LAYOUT := $(ECO)/layout
ECO_FINAL := $(ECO)/final
ECO_LOGS := $(ECO_LAYOUT)/logs
ECO_CHECKS := $(ECO)/checks
ECO_MODULES := u_enqueue u_dequeue.u_walk
RELEASE_DB := $(BUILD)/layout/10_eco.odb
RELEASE_NETLIST := $(BUILD)/final/$(TOP).v
RELEASE_CHAINS := $(BUILD)/layout/scan_chains.tsv
RELEASE_DEF := $(BUILD)/final/$(TOP).def

# The released layout is an input here and never a target: its rules go by file times, and a checkout newer than
# the build would start them again from placement.
need_release = @for file in $(RELEASE_DB) $(RELEASE_NETLIST) $(RELEASE_CHAINS) $(RELEASE_DEF) $(RELEASE_SPEF); do \
	test -f $$file || { echo "$$file of the release is missing"; exit 1; }; done

# A folder that a recipe empties must lie inside the build folder.
inside_build = @case "$$(realpath -m $(1))" in "$$(realpath -m $(BUILD))"/?*) ;; \
	*) echo "$(1) is not inside $(BUILD)"; exit 1 ;; esac

# The slow cell library must be the platform's, because the kit's copy is another revision, which would give
# another netlist and other timing without any warning.
SLOW_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
need_slow_library = @test -f $(SLOW_CELL_LIB) || { echo "$(SLOW_CELL_LIB) is missing"; exit 1; }

define eco_stage
	@mkdir -p $(ECO_LOGS)
	$(3) ECO_LAYOUT=$(ECO_LAYOUT) ECO_CONES=$(ECO_CONES) RELEASE_DB=$(RELEASE_DB) RELEASE_CHAINS=$(RELEASE_CHAINS) \
		PNR_HOOKS=$(PNR_HOOKS) SDC_FILE=constraints/uqm_func.sdc $(PNR_RUN) $(1) \
		> $(ECO_LOGS)/$(2).log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/$(2).log; exit 1; }
endef

.PHONY: eco_synth eco_cones eco_verify eco_verify_bad eco_layout eco_views eco_checks eco_report eco_signoff_try \
	eco_signoff eco_release_signoff eco_handoff eco_composed_bad

# SYNTHESIS OF THE PATCHED RTL
# The release's sources are built once more to record the operators and polarities of their run, and the run must
# give the release's netlist again. The patched sources are then built like it, which keeps most operators as the
# release built them and cut the gates to copy by 3 %.
ECO_RELEASE_SYNTH := $(ECO)/synth_release

$(ECO_RELEASE_SYNTH)/choices.txt: $(FLOW)/1_synth.v tools/eco_synth.tcl
	$(need_slow_library)
	$(call inside_build,$(ECO_RELEASE_SYNTH))
	rm -rf $(ECO_RELEASE_SYNTH)
	@mkdir -p $(ECO_RELEASE_SYNTH)/work
	SYNTH_DIR=$(ECO_RELEASE_SYNTH)/work SDC_FILE=constraints/uqm_func.sdc RTL_FILES="$(RTL_FILES)" \
	SYNTH_LIBS="$(SLOW_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" LIKE_CHOICES= \
	$(ECO_SYNTH_RUN) > $(ECO_RELEASE_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_RELEASE_SYNTH)/synth.log; exit 1; }
	cmp $(ECO_RELEASE_SYNTH)/work/$(TOP).v $(FLOW)/1_synth.v
	cp $(ECO_RELEASE_SYNTH)/work/choices.txt $@

$(ECO_SYNTH)/$(TOP).v: $(ECO_SRC)/patched $(VIEWS) tools/eco_synth.tcl constraints/uqm_func.sdc $(SDC_COMMON) \
		$(ECO_RELEASE_SYNTH)/choices.txt
	$(need_slow_library)
	@mkdir -p $(ECO_SYNTH)/work
	SYNTH_DIR=$(ECO_SYNTH)/work SDC_FILE=constraints/uqm_func.sdc RTL_FILES="$(ECO_RTL_FILES)" \
	SYNTH_LIBS="$(SLOW_LIBS)" DONT_USE="$(SYNTH_DONT_USE)" LIKE_CHOICES=$(ECO_RELEASE_SYNTH)/choices.txt \
	$(ECO_SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	cp $(ECO_SYNTH)/work/$(TOP).v $@

eco_synth: $(ECO_SYNTH)/$(TOP).v

# CHANGED CONES
# Endpoints whose cones differ in structure are proved as combinational functions of the register, macro and port
# nets, and only those that differ in function are patched.
cones = $(PYTHON) flow/eco_cones.py $(1) $(FLOW)/1_synth.v $(ECO_SYNTH)/$(TOP).v $(ECO_CONES) \
	$(addprefix --lib ,$(SLOW_LIBS)) --modules $(ECO_MODULES)

$(ECO_CONES)/endpoints.tsv: $(FLOW)/1_synth.v $(ECO_SYNTH)/$(TOP).v flow/eco_cones.py
	@mkdir -p $(ECO_CONES)
	$(call cones,compare) > $(ECO_CONES)/compare.log 2>&1 || { tail -20 $(ECO_CONES)/compare.log; exit 1; }
	@cat $(ECO_CONES)/compare.rpt

$(ECO_CONES)/proof.tsv: $(ECO_CONES)/endpoints.tsv
	$(call CONE_PROOF_RUN,$(ECO_CONES)/proof,$(ECO_CONES)/cones_old.v,$(ECO_CONES)/cones_new.v,$@.new)
	mv $@.new $@

# The new cones are matched by simulation against nets of the release, and a match is read again in place of its
# copy when the proofs hold that the new net equals the synthesized one and that the routed net of that name does.
$(ECO_CONES)/matches.tsv: $(ECO_CONES)/proof.tsv $(RELEASE_NETLIST) flow/eco_cones.py
	$(need_release)
	$(call cones,match) --proof $< --routed $(RELEASE_NETLIST) > $(ECO_CONES)/match.log 2>&1 \
		|| { tail -20 $(ECO_CONES)/match.log; exit 1; }

$(ECO_CONES)/match_proof.tsv: $(ECO_CONES)/matches.tsv
	$(call CONE_PROOF_RUN,$(ECO_CONES)/match_proof,$(ECO_CONES)/match_new.v,$(ECO_CONES)/match_old.v,$@.new)
	mv $@.new $@

$(ECO_CONES)/match_routed_proof.tsv: $(ECO_CONES)/matches.tsv
	$(call CONE_PROOF_RUN,$(ECO_CONES)/match_routed_proof,$(ECO_CONES)/match_old_release.v,$(ECO_CONES)/match_routed.v,$@.new)
	mv $@.new $@

# A matched net is read again only where it settles early in the released timing. Late ones are copied with their
# cones: read again, nets that settled 6 ns after the clock's edge left 2 ns for the new walk logic behind them, and
# the released cells before them may not be resized, so run F missed setup by 1.49 ns on 657 endpoints after four
# repair rounds. Copying the cones of nets later than 5 ns added 660 cells to run G's plan.
ECO_REUSE_BEFORE := 5.0
RELEASE_SPEF := $(BUILD)/layout/10_slow.spef

$(ECO_CONES)/arrivals.tsv: $(ECO_CONES)/matches.tsv flow/eco_arrivals.tcl constraints/uqm_func.sdc
	$(need_release)
	RELEASE_DB=$(RELEASE_DB) RELEASE_SPEF=$(RELEASE_SPEF) MATCHES=$< ARRIVALS=$@ $(PNR_RUN) flow/eco_arrivals.tcl \
		> $(ECO_CONES)/arrivals.log 2>&1 || { tail -20 $(ECO_CONES)/arrivals.log; exit 1; }
	@grep -h "^arrivals:" $(ECO_CONES)/arrivals.log

$(ECO_CONES)/plan.tsv: $(ECO_CONES)/proof.tsv $(ECO_CONES)/match_proof.tsv $(ECO_CONES)/match_routed_proof.tsv \
		$(ECO_CONES)/arrivals.tsv flow/eco_cones.py
	$(need_release)
	$(call cones,plan) --proof $< --routed $(RELEASE_NETLIST) --arrivals $(ECO_CONES)/arrivals.tsv \
		--reuse-before $(ECO_REUSE_BEFORE) --whole-modules --composed $(ECO_CONES)/composed.v > $(ECO_CONES)/plan.log 2>&1 \
		|| { tail -20 $(ECO_CONES)/plan.log; exit 1; }
	@tail -3 $(ECO_CONES)/plan.rpt

eco_cones: $(ECO_CONES)/plan.tsv

# PATCHED SYNTHESIS NETLIST FOR SIGN-OFF
# The plan applied to the release's synthesized netlist is the patched RTL's netlist that sign-off compares the
# layout with. Its unchanged logic keeps the release's structure, which the sign-off proof of the layout pairs with
# ease; against the patched synthesis, whose flat run rebuilt the logic round the change everywhere, that proof left
# the unchanged register u_realign.step_header[5] undecided. The target fails unless every endpoint of the patched
# synthesis is proved equal in it.
ECO_COMPOSED_PROOF := $(ECO_CONES)/composed_proof
$(ECO_SYNTH)/$(TOP)_eco.v: $(ECO_CONES)/plan.tsv flow/eco_cones.py
	$(call inside_build,$(ECO_COMPOSED_PROOF))
	rm -rf $(ECO_COMPOSED_PROOF)
	@mkdir -p $(ECO_COMPOSED_PROOF)
	$(PYTHON) flow/eco_cones.py verify $(ECO_SYNTH)/$(TOP).v $(ECO_CONES)/composed.v $(ECO_COMPOSED_PROOF) \
		$(addprefix --lib ,$(SLOW_LIBS)) --modules $(ECO_MODULES) > $(ECO_COMPOSED_PROOF)/verify.log 2>&1 \
		|| { tail -20 $(ECO_COMPOSED_PROOF)/verify.log; exit 1; }
	$(call CONE_PROOF_RUN,$(ECO_COMPOSED_PROOF)/proof,$(ECO_COMPOSED_PROOF)/verify_synthesis.v,$(ECO_COMPOSED_PROOF)/verify_layout.v,$(ECO_COMPOSED_PROOF)/proof.tsv)
	@if grep -qv 'equal$$' $(ECO_COMPOSED_PROOF)/proof.tsv; then grep -cv 'equal$$' $(ECO_COMPOSED_PROOF)/proof.tsv; \
		echo "the composed netlist differs from the patched synthesis"; exit 1; fi
	@echo "composed netlist: $$(wc -l < $(ECO_COMPOSED_PROOF)/proof.tsv) endpoints of the patched synthesis proved equal"
	cp $(ECO_CONES)/composed.v $@

# The same proof must refute a copy of the composed netlist with the gate in front of an output register complemented.
ECO_COMPOSED_BAD := $(ECO_CONES)/composed_bad
eco_composed_bad: $(ECO_SYNTH)/$(TOP)_eco.v
	$(call inside_build,$(ECO_COMPOSED_BAD))
	rm -rf $(ECO_COMPOSED_BAD)
	@mkdir -p $(ECO_COMPOSED_BAD)
	$(PYTHON) tests/cases/equiv_complement_gate.py $(addprefix --port ,$(EQUIV_BAD_PORTS)) $< $(ECO_COMPOSED_BAD)/$(TOP).v
	$(PYTHON) flow/eco_cones.py verify $(ECO_SYNTH)/$(TOP).v $(ECO_COMPOSED_BAD)/$(TOP).v $(ECO_COMPOSED_BAD) \
		$(addprefix --lib ,$(SLOW_LIBS)) --modules $(ECO_MODULES) > $(ECO_COMPOSED_BAD)/verify.log 2>&1 \
		|| { tail -20 $(ECO_COMPOSED_BAD)/verify.log; exit 1; }
	$(call CONE_PROOF_RUN,$(ECO_COMPOSED_BAD)/proof,$(ECO_COMPOSED_BAD)/verify_synthesis.v,$(ECO_COMPOSED_BAD)/verify_layout.v,$(ECO_COMPOSED_BAD)/proof.tsv)
	@if grep -q 'different$$' $(ECO_COMPOSED_BAD)/proof.tsv; then echo "eco_composed_bad: the complemented gate was found"; \
	else echo "eco_composed_bad: the proof missed the complemented gate"; exit 1; fi

# PATCH, PLACEMENT, CLOCK AND SCAN
$(ECO_LAYOUT)/1_patch.odb: private THREADS = $(ROUTE_THREADS)
$(ECO_LAYOUT)/1_patch.odb: $(ECO_CONES)/plan.tsv flow/eco_function.tcl flow/settings/eco_function.tcl constraints/uqm_func.sdc \
		flow/settings/scan.tcl flow/settings/route.tcl flow/settings/cts.tcl
	$(need_release)
	$(call eco_stage,flow/eco_function.tcl,1_patch)
	@grep -hE "^(plan|swept|clock|scan|route|step)" $(ECO_LOGS)/1_patch.log

# PROOF OF THE PATCHED NETLIST
# Every endpoint of the patched synthesis but the scan outputs is compared with the final netlist of the ECO, down to
# registers, clock gates, macros and ports, and the target fails unless the proof finds all of them equal.
$(ECO_CONES)/verify_proof.tsv: $(ECO_FINAL)/$(TOP).def flow/eco_cones.py
	$(PYTHON) flow/eco_cones.py verify $(ECO_SYNTH)/$(TOP).v $(ECO_FINAL)/$(TOP).v $(ECO_CONES) \
		$(addprefix --lib ,$(SLOW_LIBS)) --modules $(ECO_MODULES) > $(ECO_CONES)/verify.log 2>&1 \
		|| { tail -20 $(ECO_CONES)/verify.log; exit 1; }
	$(call CONE_PROOF_RUN,$(ECO_CONES)/verify_proof,$(ECO_CONES)/verify_synthesis.v,$(ECO_CONES)/verify_layout.v,$@.new)
	@if grep -qv 'equal$$' $@.new; then grep -cv 'equal$$' $@.new; echo "the patched layout differs from the patched synthesis"; exit 1; fi
	mv $@.new $@

eco_verify: $(ECO_CONES)/verify_proof.tsv

# The same proof must refute a copy of the final netlist with the gate in front of an output register complemented.
ECO_VERIFY_BAD := $(ECO_CONES)/verify_bad
eco_verify_bad: $(ECO_FINAL)/$(TOP).def flow/eco_cones.py
	$(call inside_build,$(ECO_VERIFY_BAD))
	rm -rf $(ECO_VERIFY_BAD)
	@mkdir -p $(ECO_VERIFY_BAD)
	$(PYTHON) tests/cases/equiv_complement_gate.py $(addprefix --port ,$(EQUIV_BAD_PORTS)) $(ECO_FINAL)/$(TOP).v \
		$(ECO_VERIFY_BAD)/$(TOP).v
	$(PYTHON) flow/eco_cones.py verify $(ECO_SYNTH)/$(TOP).v $(ECO_VERIFY_BAD)/$(TOP).v $(ECO_VERIFY_BAD) \
		$(addprefix --lib ,$(SLOW_LIBS)) --modules $(ECO_MODULES) > $(ECO_VERIFY_BAD)/verify.log 2>&1 \
		|| { tail -20 $(ECO_VERIFY_BAD)/verify.log; exit 1; }
	$(call CONE_PROOF_RUN,$(ECO_VERIFY_BAD)/proof,$(ECO_VERIFY_BAD)/verify_synthesis.v,$(ECO_VERIFY_BAD)/verify_layout.v,$(ECO_VERIFY_BAD)/proof.tsv)
	@if grep -q 'different$$' $(ECO_VERIFY_BAD)/proof.tsv; then echo "eco_verify_bad: the complemented gate was found"; \
	else echo "eco_verify_bad: the proof missed the complemented gate"; exit 1; fi

# REPAIR OF THE ADDED LOGIC ON GLOBAL ROUTES
$(ECO_LAYOUT)/2_global.odb: private THREADS = $(ROUTE_THREADS)
$(ECO_LAYOUT)/2_global.odb: $(ECO_LAYOUT)/1_patch.odb flow/eco_function_global.tcl flow/settings/eco_function.tcl \
		flow/settings/eco.tcl flow/settings/cts.tcl flow/settings/route.tcl
	$(need_slow_library)
	$(call eco_stage,flow/eco_function_global.tcl,2_global)
	@grep -hE "^(global|step|[0-9]+ released)" $(ECO_LOGS)/2_global.log

# DETAILED ROUTE, EXTRACTION, REPAIR AND FILL
$(ECO_LAYOUT)/10_eco.odb: private THREADS = $(ROUTE_THREADS)
$(ECO_LAYOUT)/10_eco.odb: $(ECO_LAYOUT)/2_global.odb flow/eco_function_repair.tcl flow/eco_sizes.tcl flow/eco_skew.tcl \
		$(PNR_HOOKS) flow/settings/eco_function.tcl flow/settings/eco_skew.tcl flow/settings/scan.tcl \
		flow/settings/eco.tcl flow/settings/cts.tcl $(LAYOUT_SDC)
	$(need_slow_library)
	$(call eco_stage,flow/eco_function_repair.tcl,3_repair)
	@grep -hE "^(extracted|clock offsets|step)" $(ECO_LOGS)/3_repair.log


# HAND-OFF VIEWS
# The release's scripts write the views, with the layout and final folders pointed at the ECO.
eco_env = LAYOUT=$(ECO_LAYOUT) FINAL=$(ECO_FINAL)

$(ECO_FINAL)/$(TOP).def: $(ECO_LAYOUT)/10_eco.odb flow/finish.tcl $(LAYOUT_SDC)
	@mkdir -p $(ECO_FINAL)
	$(call eco_stage,flow/finish.tcl,3_finish,$(eco_env))
	cp $(ECO_LAYOUT)/scan_chains.tsv $(ECO_FINAL)/scan_chains.tsv
	for corner in slow fast nominal; do cp $(ECO_LAYOUT)/10_$$corner.spef $(ECO_FINAL)/$(TOP)_$$corner.spef; done

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def flow/stream.py $(KIT_GDS)
	klayout -b -r flow/stream.py -rd def_file=$< -rd gds_file=$@ -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
		-rd cell_gds_files="$(KIT_GDS)" -rd layer_map=$(LAYER_MAP) > $(ECO_LOGS)/3_stream.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/3_stream.log; exit 1; }

$(ECO_FINAL)/$(TOP)_%.lib: $(ECO_LAYOUT)/10_eco.odb flow/timing_model.tcl constraints/uqm_func.sdc
	$(call eco_stage,flow/timing_model.tcl,3_model_$*,$(eco_env) CORNER=$* \
		MODEL_SPEF=$(ECO_LAYOUT)/10_$(if $(filter typ,$*),nominal,$*).spef)

$(ECO_FINAL)/$(TOP).png: $(ECO_FINAL)/$(TOP).def flow/image.tcl
	IMAGE_DEF=$(ECO_FINAL)/$(TOP)_picture.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2 $(IMAGE_RUN) flow/image.tcl \
		> $(ECO_LOGS)/3_image.log 2>&1

eco_views: $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).png $(foreach corner,$(CORNERS),$(ECO_FINAL)/$(TOP)_$(corner).lib)

# REPORT AND FROZEN TABLE
# The run's figures come from the two final layouts, and the frozen table's list of removed cells from the same
# comparison, so that it always names exactly the cells that this run took out. The sign-off configuration includes
# the committed copy, signoff/$(TOP)_eco_frozen.toml, which must be this run's table.
ECO_FROZEN := signoff/$(TOP)_eco_frozen.toml
$(ECO_FINAL)/eco_report.rst $(ECO_FINAL)/frozen.toml: $(ECO_FINAL)/$(TOP).def flow/eco_report.py
	$(need_release)
	$(PYTHON) flow/eco_report.py $(RELEASE_DEF) $(ECO_FINAL)/$(TOP).def $(ECO_CONES) $(ECO_LAYOUT) \
		$(ECO_FINAL)/eco_report.rst $(ECO_FINAL)/frozen.toml
	@cat $(ECO_FINAL)/eco_report.rst

eco_report: $(ECO_FINAL)/eco_report.rst
	@cmp -s $(ECO_FINAL)/frozen.toml $(ECO_FROZEN) || { diff $(ECO_FINAL)/frozen.toml $(ECO_FROZEN) | head -20; \
		echo "$(ECO_FROZEN) is not the frozen table of this run ($(ECO_FINAL)/frozen.toml)"; exit 1; }

eco_layout: eco_views eco_verify eco_verify_bad $(ECO_SYNTH)/$(TOP)_eco.v eco_composed_bad eco_report

# PROJECT CHECKS ON THE ECO
# The release's checks, pointed at the ECO's database, netlist, parasitics and patched RTL. The sub-make may rebuild
# neither layout: given as RTL_FILES, the patched sources once started release 1.0's synthesis again through the
# tap check's DEF, so they go to the X check alone, and the ECO's database and DEF are held as they are.
eco_check_vars = CHECKS_DIR=$(ECO_CHECKS) CHECK_DB=$(ECO_LAYOUT)/10_eco.odb CHECK_NETLIST=$(ECO_FINAL)/$(TOP).v \
	SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.tsv CHECK_SPEF_SLOW=$(ECO_LAYOUT)/10_slow.spef \
	CHECK_SPEF_FAST=$(ECO_LAYOUT)/10_fast.spef CHECK_SPEF_TYP=$(ECO_LAYOUT)/10_nominal.spef \
	TAPS_DEF=$(ECO_FINAL)/$(TOP).def XCHECK_RTL_FILES="$(ECO_RTL_FILES)" \
	-o $(ECO_LAYOUT)/10_eco.odb -o $(ECO_FINAL)/$(TOP).def

eco_checks: $(ECO_FINAL)/$(TOP).def
	$(MAKE) -k checks $(eco_check_vars)

# SIGN-OFF OF THE ECO
# signoff/$(TOP)_eco.toml judges the patched RTL and bench, the patched synthesis and the ECO's layout, and its
# frozen table compares that layout with the released one.
ECO_SIGNOFF_INPUTS := $(ECO_FINAL)/$(TOP).gds $(ECO_SYNTH)/$(TOP)_eco.v eco_report

eco_signoff_try: $(ECO_SIGNOFF_INPUTS)
	signoff run signoff/$(TOP)_eco.toml --only frozen,equiv,structure,placement,routing,slack,electrical \
		--out $(BUILD)/signoff/$(TOP)_eco_try -j 8

eco_signoff: $(ECO_SIGNOFF_INPUTS)
	@status=0; \
	signoff run signoff/$(TOP)_eco.toml --out $(BUILD)/signoff/$(TOP)_eco -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco_checks || status=1; \
	exit $$status

eco_release_signoff: $(ECO_SIGNOFF_INPUTS)
	signoff run signoff/$(TOP)_eco.toml --release --out $(BUILD)/signoff/$(TOP)_eco_release -j 8

# HAND-OFF VIEWS OF THE ECO
# The release's hand-off rules, pointed at the ECO's layout and final folders; the ECO's layout is never rebuilt here.
# The drop maps come from the ECO's checks just before: the hand-off's own rule for them runs a make of its own,
# which gets no -o and would take the ECO's final folder for release 1.0's and build a layout into it.
ECO_HANDOFF := $(ECO)/handoff
eco_handoff: eco_checks eco_views
	touch $(ECO_CHECKS)/drop/maps.done
	$(MAKE) --no-print-directory handoff handoff_bad HANDOFF=$(ECO_HANDOFF) LAYOUT=$(ECO_LAYOUT) FINAL=$(ECO_FINAL) \
		ROUTED_DB=$(ECO_LAYOUT)/10_eco.odb $(eco_check_vars) \
		$(addprefix -o ,$(ECO_LAYOUT)/10_eco.odb $(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).gds \
		$(ECO_FINAL)/$(TOP).png $(foreach corner,$(CORNERS),$(ECO_FINAL)/$(TOP)_$(corner).lib))
