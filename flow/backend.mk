# Layout flow from the clock tree to the hand-off views

ifndef FLOW_BUILD
include flow/flow.mk
endif
-include tools/backend.mk

# Python with KLayout's module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOW_FINAL := $(FLOW_BUILD)/final
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_TECH_FILES := tech7.lef setRC.tcl make_tracks.tcl routing_layers.tcl
HANDOFF_VIEWS := $(FLOW_TOP).lef $(FLOW_TOP).gds $(FLOW_TOP).v $(FLOW_TOP)_func.sdc $(FLOW_TOP)_shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_TOP)_$(corner).lib $(FLOW_TOP)_$(corner).spef) \
    $(addprefix tech/,$(HANDOFF_TECH_FILES) make_tech7.py)
FINAL_DB := $(FLOW_FINAL)/$(FLOW_TOP).odb
FINAL_DEF := $(FLOW_FINAL)/$(FLOW_TOP).def
FINAL_GDS := $(FLOW_FINAL)/$(FLOW_TOP).gds
FINAL_VIEWS := $(FINAL_DB) $(FINAL_DEF) $(FLOW_FINAL)/$(FLOW_TOP).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_FINAL)/$(FLOW_TOP)_$(corner).spef)
export HANDOFF_DIR

# platform views of the GDS merge, on the seven-layer technology
PLATFORM_LYT := $(FLOW_PLATFORM)/KLayout/asap7.lyt
GDS_LEFS := $(FLOW_TECH)/tech7.lef \
    $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram7_64x21 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The SRAM macros have no layout in the kit and stay empty cells.
GDS_ALLOW_EMPTY := fake.*

BACKEND_COMMON := $(FLOW_COMMON) $(FLOW_SHIFT_SDC) flow/settings/backend.tcl flow/settings/scan.tcl

.PHONY: cts route eco final gds handoff

cts: $(FLOW_REPORTS)/clock_cts.ok
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FINAL_VIEWS) $(FLOW_REPORTS)/clock_final.ok
gds: $(FINAL_GDS) $(FLOW_REPORTS)/gds_layers.ok
handoff: $(HANDOFF_DIR)/MANIFEST

# clock tree, timing repair and legalization
FLOW_INPUTS_cts := $(BACKEND_COMMON) flow/cts.tcl flow/settings/backend_cts.tcl $(FLOW_BUILD)/scan_stitch.odb
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.sum
	$(call flow_logged,CTS_TOOL_OPTIONS='$(PNR_CTS_OPTIONS)' $(call run_pnr,flow/cts.tcl),cts)

# global route, repair on its wires, detailed route and fill
FLOW_INPUTS_route := $(BACKEND_COMMON) flow/route.tcl flow/settings/backend_route.tcl $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.sum
	$(call flow_logged,$(call run_pnr,flow/route.tcl),route)

# repair of what extraction still finds; the routed database stands where nothing is found
FLOW_INPUTS_eco := $(BACKEND_COMMON) flow/eco.tcl flow/settings/backend_route.tcl flow/settings/backend_eco.tcl \
    $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.sum
	$(call flow_logged,$(call run_pnr,flow/eco.tcl),eco)

# final database, DEF, netlist, parasitics of each corner and timing reports
FLOW_INPUTS_final := $(BACKEND_COMMON) flow/final.tcl $(FLOW_BUILD)/eco.odb
$(FINAL_VIEWS) &: $(FLOW_BUILD)/final.sum
	$(call flow_logged,$(call run_pnr,flow/final.tcl),final)

# GDS of the final DEF with the cells' layouts, and nothing above M7 in it
FLOW_INPUTS_gds := flow/gds.py $(FINAL_DEF) $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_LYT)
$(FINAL_GDS): $(FLOW_BUILD)/gds.sum
	$(call flow_logged,$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --top $(FLOW_TOP) --tech $(PLATFORM_LYT) \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@,gds)

# Measures take a stamp of their own, written only when they pass, so that a miss is measured
# again on the next call.
$(FLOW_REPORTS)/gds_layers.ok: $(FINAL_GDS) scripts/check_gds_layers.py $(PLATFORM_LYT)
	$(call flow_logged,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(FINAL_GDS) --tech $(PLATFORM_LYT) --top-layer M7,gds_layers)
	touch $@

$(FLOW_REPORTS)/clock_cts.ok: $(FLOW_BUILD)/cts.odb scripts/clock_report.tcl $(BACKEND_COMMON)
	$(call flow_logged,CLOCK_REPORT_DB=$(FLOW_BUILD)/cts.odb CLOCK_REPORT_FILE=$(FLOW_REPORTS)/clock_cts.rpt \
	    $(call run_pnr,scripts/clock_report.tcl),clock_cts)
	touch $@

$(FLOW_REPORTS)/clock_final.ok: $(FINAL_VIEWS) scripts/clock_report.tcl $(BACKEND_COMMON)
	$(call flow_logged,CLOCK_REPORT_DB=$(FINAL_DB) CLOCK_REPORT_SPEF=$(FLOW_FINAL)/$(FLOW_TOP)_SS.spef \
	    CLOCK_REPORT_FILE=$(FLOW_REPORTS)/clock_final.rpt $(call run_pnr,scripts/clock_report.tcl),clock_final)
	touch $@

# abstract, netlist and constraints
FLOW_INPUTS_handoff_abstract := $(BACKEND_COMMON) flow/handoff_abstract.tcl $(FINAL_DB)
$(HANDOFF_DIR)/$(FLOW_TOP).lef $(HANDOFF_DIR)/$(FLOW_TOP).v $(HANDOFF_DIR)/$(FLOW_TOP)_func.sdc \
    $(HANDOFF_DIR)/$(FLOW_TOP)_shift.sdc &: $(FLOW_BUILD)/handoff_abstract.sum
	$(call flow_logged,$(call run_pnr,flow/handoff_abstract.tcl),handoff_abstract)

# Constraints of the models: the functional SDC without its set_driving_cell lines. The copy
# fails if the source had none to take out, or if one is left.
HANDOFF_MODEL_SDC := $(FLOW_BUILD)/handoff_model.sdc
$(HANDOFF_MODEL_SDC): $(FLOW_SDC)
	grep -q '^[[:space:]]*set_driving_cell' $<
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.new
	! grep -q 'set_driving_cell' $@.new
	mv $@.new $@

# a timing model for each corner, each in a session of its own
define handoff_corner
FLOW_INPUTS_handoff_$(1) := $(BACKEND_COMMON) flow/handoff_model.tcl $(HANDOFF_MODEL_SDC) $(FINAL_DB) \
    $(FLOW_FINAL)/$(FLOW_TOP)_$(1).spef
$(HANDOFF_DIR)/$(FLOW_TOP)_$(1).lib: $(FLOW_BUILD)/handoff_$(1).sum
	$$(call flow_logged,HANDOFF_CORNER=$(1) HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	    $$(call run_pnr,flow/handoff_model.tcl),handoff_$(1))
$(HANDOFF_DIR)/$(FLOW_TOP)_$(1).spef: $(FLOW_FINAL)/$(FLOW_TOP)_$(1).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

$(HANDOFF_DIR)/$(FLOW_TOP).gds: $(FINAL_GDS) $(FLOW_REPORTS)/gds_layers.ok
	mkdir -p $(@D)
	cp $< $@

# the layer check again on the copy that is handed over
$(FLOW_REPORTS)/handoff_gds_layers.ok: $(HANDOFF_DIR)/$(FLOW_TOP).gds scripts/check_gds_layers.py $(PLATFORM_LYT)
	$(call flow_logged,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $< --tech $(PLATFORM_LYT) --top-layer M7,handoff_gds_layers)
	touch $@

# pins on the edges and on the straps, and the blockages around them, on the abstract that is handed over
$(FLOW_REPORTS)/handoff_abstract.ok: $(HANDOFF_DIR)/$(FLOW_TOP).lef $(HANDOFF_DIR)/$(FLOW_TOP).v scripts/check_abstract.py
	$(call flow_logged,python3 scripts/check_abstract.py $< --netlist $(HANDOFF_DIR)/$(FLOW_TOP).v --module $(FLOW_TOP),handoff_abstract_check)
	touch $@

# seven-layer technology that the top level reads: LEF, RC values, tracks and routing layers
$(HANDOFF_DIR)/tech/%: $(FLOW_TECH)/%
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/tech/make_tech7.py: flow/tech/make_tech7.py
	mkdir -p $(@D)
	cp $< $@

# Manifest of every view with its sum and the commit. It is written at each call, since the
# commit may change while the views do not.
$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(FLOW_REPORTS)/handoff_gds_layers.ok \
    $(FLOW_REPORTS)/handoff_abstract.ok scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --expect $(HANDOFF_VIEWS)

# sum each stage's inputs once they are made
$(foreach step,cts route eco final gds handoff_abstract $(foreach corner,$(HANDOFF_CORNERS),handoff_$(corner)),\
    $(eval $(FLOW_BUILD)/$(step).sum: $$(FLOW_INPUTS_$(step))))

# top-level trial of the hand-off views, outside continuous integration
-include trial/trial.mk
