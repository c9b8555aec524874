# Hand-off views of release 1.1

ifndef ECO_FINAL_DB
include flow/eco.mk
endif

# The views are written by the scripts of release 1.0 from the ECO's final views. These rules have
# targets of their own in build/eco, because the 1.0 rules run with FLOW_BUILD=build/eco would
# take the ECO's stages for 1.0 stages and build them again there.
ECO_HANDOFF_DIR ?= build/handoff_eco
ECO_HANDOFF_ENV := $(ECO_ENV) HANDOFF_DIR=$(ECO_HANDOFF_DIR)
ECO_HANDOFF_COMMON := $(BACKEND_COMMON) $(ECO_TECH_FILES)

.PHONY: eco-handoff eco-abstract-compare eco-trial eco-reports
eco-handoff: $(ECO_HANDOFF_DIR)/MANIFEST

# abstract, netlist and constraints
ECO_INPUTS_handoff_abstract := $(ECO_HANDOFF_COMMON) flow/handoff_abstract.tcl $(ECO_FINAL_DB)
$(ECO_HANDOFF_DIR)/$(FLOW_TOP).lef $(ECO_HANDOFF_DIR)/$(FLOW_TOP).v $(ECO_HANDOFF_DIR)/$(FLOW_TOP)_func.sdc \
    $(ECO_HANDOFF_DIR)/$(FLOW_TOP)_shift.sdc &: $(ECO_BUILD)/handoff_abstract.sum
	$(call eco_logged,$(ECO_HANDOFF_ENV) $(call run_pnr,flow/handoff_abstract.tcl),handoff_abstract)

# constraints of the models, without set_driving_cell, as for release 1.0
ECO_HANDOFF_MODEL_SDC := $(ECO_BUILD)/handoff_model.sdc
$(ECO_HANDOFF_MODEL_SDC): $(FLOW_SDC)
	grep -q '^[[:space:]]*set_driving_cell' $<
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.new
	! grep -q 'set_driving_cell' $@.new
	mv $@.new $@

# a timing model for each corner, each in a session of its own, and the corner's parasitics
define eco_handoff_corner
ECO_INPUTS_handoff_$(1) := $(ECO_HANDOFF_COMMON) flow/handoff_model.tcl $(ECO_HANDOFF_MODEL_SDC) $(ECO_FINAL_DB) \
    $(ECO_FINAL)/$(FLOW_TOP)_$(1).spef
$(ECO_HANDOFF_DIR)/$(FLOW_TOP)_$(1).lib: $(ECO_BUILD)/handoff_$(1).sum
	$$(call eco_logged,$(ECO_HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_MODEL_SDC=$(ECO_HANDOFF_MODEL_SDC) \
	    $$(call run_pnr,flow/handoff_model.tcl),handoff_$(1))
$(ECO_HANDOFF_DIR)/$(FLOW_TOP)_$(1).spef: $(ECO_FINAL)/$(FLOW_TOP)_$(1).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco_handoff_corner,$(corner))))

$(ECO_HANDOFF_DIR)/$(FLOW_TOP).gds: $(ECO_FINAL_GDS) $(ECO_REPORTS)/gds_layers.ok
	mkdir -p $(@D)
	cp $< $@

# the layer check again on the copy that is handed over
$(ECO_REPORTS)/handoff_gds_layers.ok: $(ECO_HANDOFF_DIR)/$(FLOW_TOP).gds scripts/check_gds_layers.py $(PLATFORM_LYT)
	$(call eco_logged,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $< --tech $(PLATFORM_LYT) --top-layer M7,handoff_gds_layers)
	touch $@

# pins, straps and blockages of the abstract that is handed over
$(ECO_REPORTS)/handoff_abstract.ok: $(ECO_HANDOFF_DIR)/$(FLOW_TOP).lef $(ECO_HANDOFF_DIR)/$(FLOW_TOP).v scripts/check_abstract.py
	$(call eco_logged,python3 scripts/check_abstract.py $< --netlist $(ECO_HANDOFF_DIR)/$(FLOW_TOP).v --module $(FLOW_TOP),handoff_abstract_check)
	touch $@

# the ECO's own copy of the seven-layer technology, and the script that derives it
$(ECO_HANDOFF_DIR)/tech/%: $(ECO_BUILD)/tech/%
	mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF_DIR)/tech/make_tech7.py: flow/tech/make_tech7.py
	mkdir -p $(@D)
	cp $< $@

# manifest of every view with its sum and the commit, written at each call
$(ECO_HANDOFF_DIR)/MANIFEST: $(addprefix $(ECO_HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(ECO_REPORTS)/handoff_gds_layers.ok \
    $(ECO_REPORTS)/handoff_abstract.ok scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(ECO_HANDOFF_DIR) --expect $(HANDOFF_VIEWS)

# Compare the abstract and the feed points with those of release 1.0. The feed points of 1.0 are
# the committed ones, which both sign-off configurations read.
$(ECO_REPORTS)/feed_points.toml: $(ECO_FINAL_DEF) scripts/feed_points.py
	mkdir -p $(@D)
	python3 scripts/feed_points.py $< --out $@
eco-abstract-compare: $(HANDOFF_DIR)/$(FLOW_TOP).lef $(ECO_HANDOFF_DIR)/$(FLOW_TOP).lef $(ECO_REPORTS)/feed_points.toml \
    signoff/feed_points.toml scripts/compare_abstract.py
	$(call eco_logged,python3 scripts/compare_abstract.py $(HANDOFF_DIR)/$(FLOW_TOP).lef $(ECO_HANDOFF_DIR)/$(FLOW_TOP).lef \
	    --feed-points signoff/feed_points.toml $(ECO_REPORTS)/feed_points.toml,abstract_compare)

# top-level trial of the hand-off views of release 1.1, outside continuous integration
ECO_TRIAL_BUILD := build/trial_eco
eco-trial: $(ECO_HANDOFF_DIR)/MANIFEST
	$(MAKE) --no-print-directory trial TRIAL_HANDOFF=$(ECO_HANDOFF_DIR) TRIAL_BUILD=$(ECO_TRIAL_BUILD)

# Tables of the integration notes and the path record from the ECO's layout, its hand-off models
# and its sign-off run, then their comparison with the tables of release 1.0 at its release commit.
RELEASE_10_COMMIT := 1f893d4
ECO_REPORT_OUT := $(BUILD)/reports_eco
ECO_REPORT_GOALS ?= reports
ECO_REPORT_VARIABLES := REPORT_BUILD=$(ECO_BUILD) REPORT_FINAL=$(ECO_FINAL) REPORT_MODELS=$(ECO_HANDOFF_DIR) \
    REPORT_OUT=$(ECO_REPORT_OUT) REPORT_DOC=doc/integration.rst REPORT_PIN_TABLE=doc/pin_table.rst \
    SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)-eco FLOW_LOGS=$(ECO_LOGS) \
    REPORT_PATHS=runs/eco_signoff_paths.rst REPORT_PATHS_TITLE='Worst paths of the ECO layout' \
    REPORT_LAYOUT_TARGET='make eco' REPORT_TARGET='make eco-reports'
eco-reports: $(ECO_HANDOFF_DIR)/MANIFEST
	$(MAKE) --no-print-directory $(ECO_REPORT_GOALS) $(ECO_REPORT_VARIABLES)
	mkdir -p $(ECO_REPORT_OUT)
	git show $(RELEASE_10_COMMIT):doc/integration.rst > $(ECO_REPORT_OUT)/integration_1.0.rst
	git show $(RELEASE_10_COMMIT):doc/pin_table.rst > $(ECO_REPORT_OUT)/pin_table_1.0.rst
	$(PYTHON) scripts/release_compare.py --before $(ECO_REPORT_OUT)/integration_1.0.rst $(ECO_REPORT_OUT)/pin_table_1.0.rst \
	    --after doc/integration.rst doc/pin_table.rst --names 1.0 1.1 --doc doc/integration.rst

# sum each stage's inputs once they are made
$(foreach step,handoff_abstract $(foreach corner,$(HANDOFF_CORNERS),handoff_$(corner)),\
    $(eval $(ECO_BUILD)/$(step).sum: $$(ECO_INPUTS_$(step))))
