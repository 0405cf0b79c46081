# LAYOUT FROM THE PLACED DESIGN
LAYOUT := $(BUILD)/layout
FINAL := $(BUILD)/final
LAYOUT_LOGS := $(LAYOUT)/logs
LAYOUT_SDC := $(wildcard constraints/*.sdc)
CORNERS := slow typ fast
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
ROUTE_THREADS := 8
export LAYOUT FINAL

define layout_stage
	@mkdir -p $(LAYOUT_LOGS) $(FINAL)
	$(3) SDC_FILE=constraints/uqm_func.sdc $(PNR_RUN) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -20 $(LAYOUT_LOGS)/$(2).log; exit 1; }
endef

.PHONY: cts route eco layout views signoff drc_full

# CLOCK TREE AND REPAIR
# The chain map is kept with the layout, because the placement and its map can be rebuilt while the layout runs.
$(LAYOUT)/8_cts.odb: $(FLOW)/7_place.odb flow/cts.tcl flow/settings/cts.tcl flow/settings/place.tcl $(LAYOUT_SDC)
	@mkdir -p $(LAYOUT)
	cp $(FLOW)/scan_chains.tsv $(LAYOUT)/scan_chains.tsv
	$(call layout_stage,flow/cts.tcl,8_cts)
	@grep -h "^after the tree" $(LAYOUT_LOGS)/8_cts.log

cts: $(LAYOUT)/8_cts.odb

# ROUTING
$(LAYOUT)/9_route.odb: private THREADS = $(ROUTE_THREADS)
$(LAYOUT)/9_route.odb: $(LAYOUT)/8_cts.odb flow/route.tcl flow/settings/route.tcl flow/settings/cts.tcl $(LAYOUT_SDC)
	$(call layout_stage,flow/route.tcl,9_route)
	@grep -h "^global route" $(LAYOUT_LOGS)/9_route.log

route: $(LAYOUT)/9_route.odb

# ECO AND FILL
$(LAYOUT)/10_eco.odb: private THREADS = $(ROUTE_THREADS)
$(LAYOUT)/10_eco.odb: $(LAYOUT)/9_route.odb flow/eco.tcl flow/settings/eco.tcl flow/settings/cts.tcl $(LAYOUT_SDC)
	$(call layout_stage,flow/eco.tcl,10_eco)
	@grep -h "^extracted" $(LAYOUT_LOGS)/10_eco.log

eco: $(LAYOUT)/10_eco.odb

# HAND-OFF VIEWS
$(FINAL)/$(TOP).def: $(LAYOUT)/10_eco.odb flow/finish.tcl $(LAYOUT_SDC)
	$(call layout_stage,flow/finish.tcl,11_finish)

$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def flow/stream.py $(KIT_GDS)
	klayout -b -r flow/stream.py -rd def_file=$< -rd gds_file=$@ -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
		-rd cell_gds_files="$(KIT_GDS)" -rd layer_map=$(LAYER_MAP) > $(LAYOUT_LOGS)/11_stream.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/11_stream.log; exit 1; }

# A timing model is written in a session of its own for each corner, since a session with several corners gives
# the fast model the slow clock-to-output. Each takes the parasitics of its corner from the ECO stage, the typical
# model those of the nominal extraction.
model_spef = $(LAYOUT)/10_$(if $(filter typ,$(1)),nominal,$(1)).spef

$(FINAL)/$(TOP)_%.lib: $(LAYOUT)/10_eco.odb flow/timing_model.tcl constraints/uqm_func.sdc
	$(call layout_stage,flow/timing_model.tcl,11_model_$*,CORNER=$* MODEL_SPEF=$(call model_spef,$*))

$(FINAL)/$(TOP).png: $(FINAL)/$(TOP).def flow/image.tcl
	IMAGE_DEF=$(FINAL)/$(TOP)_picture.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2 $(IMAGE_RUN) flow/image.tcl > $(LAYOUT_LOGS)/11_image.log 2>&1

# The picture tool leaves out cells below a few pixels, so the small picture is scaled down from the large one.
$(FINAL)/$(TOP)_small.png: $(FINAL)/$(TOP).png
	convert $< -resize 700x $@

views: $(foreach corner,$(CORNERS),$(FINAL)/$(TOP)_$(corner).lib)

layout: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).png $(FINAL)/$(TOP)_small.png views

# SIGN-OFF
# The whole sign-off run, then the project's checks on the database. The checks run in a make of their own, which finds
# the routed database that this one has just built. SIGNOFF_FLAGS passes options such as --record to the command.
signoff: layout $(BUILD)/synth/$(TOP).v
	@status=0; \
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks checks_bad || status=1; \
	exit $$status

# FULL DRC DECK
# The extra rules of the kit take over an hour on this die, and a release run of a block this size leaves them
# out, so they run here in a check of their own on a copy of the configuration that turns them on.
drc_full: layout $(BUILD)/synth/$(TOP).v
	@mkdir -p $(BUILD)/signoff
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP).toml > $(BUILD)/signoff/$(TOP)_full_deck.toml
	grep -q '^extra_rules = true' $(BUILD)/signoff/$(TOP)_full_deck.toml
	signoff run $(BUILD)/signoff/$(TOP)_full_deck.toml --only drc --out $(BUILD)/signoff/$(TOP)_drc_full -j 4
