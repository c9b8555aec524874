# Hand-off, abstract comparison, integration tables, trial and pictures of release 3.1's change

ifndef METAL_ECO_BUILD
include flow/metal_eco.mk
endif
ifndef COMPACT_FINAL
include flow/compact_handoff.mk
endif

# The views are written by the first layout's scripts from the change's final views, by rules of
# their own. The first layout's rules run with FLOW_BUILD=build/metal_eco would share the change's
# targets (final views, eco.odb, the tech files and every .sum) and would remake them with the
# first layout's inputs.
METAL_ECO_HANDOFF := build/handoff_metal_eco
METAL_ECO_HANDOFF_ENV := $(METAL_ECO_ENV) HANDOFF_DIR=$(METAL_ECO_HANDOFF)

.PHONY: metal-eco-handoff metal-eco-abstract-compare metal-eco-abstract-refusal metal-eco-reports metal-eco-trial \
    metal-eco-pictures metal-eco-map
metal-eco-handoff: $(METAL_ECO_HANDOFF)/MANIFEST

# abstract, netlist and constraints
METAL_ECO_INPUTS_handoff_abstract := $(METAL_ECO_COMMON) flow/handoff_abstract.tcl $(METAL_ECO_FINAL_DB)
$(METAL_ECO_HANDOFF)/$(FLOW_TOP).lef $(METAL_ECO_HANDOFF)/$(FLOW_TOP).v $(METAL_ECO_HANDOFF)/$(FLOW_TOP)_func.sdc \
    $(METAL_ECO_HANDOFF)/$(FLOW_TOP)_shift.sdc &: $(METAL_ECO_BUILD)/handoff_abstract.sum
	$(call metal_eco_logged,$(METAL_ECO_HANDOFF_ENV) $(call run_pnr,flow/handoff_abstract.tcl),handoff_abstract)

# constraints of the models, without set_driving_cell
METAL_ECO_MODEL_SDC := $(METAL_ECO_BUILD)/handoff_model.sdc
$(METAL_ECO_MODEL_SDC): $(COMPACT_SDC)
	grep -q '^[[:space:]]*set_driving_cell' $<
	grep -v '^[[:space:]]*set_driving_cell' $< > $@.new
	! grep -q 'set_driving_cell' $@.new
	mv $@.new $@

# a timing model for each corner, each in a session of its own, and the corner's parasitics
define metal_eco_handoff_corner
METAL_ECO_INPUTS_handoff_$(1) := $(METAL_ECO_COMMON) flow/handoff_model.tcl $(METAL_ECO_MODEL_SDC) \
    $(METAL_ECO_FINAL_DB) $(METAL_ECO_FINAL)/$(FLOW_TOP)_$(1).spef
$(METAL_ECO_HANDOFF)/$(FLOW_TOP)_$(1).lib: $(METAL_ECO_BUILD)/handoff_$(1).sum
	$$(call metal_eco_logged,$(METAL_ECO_HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_MODEL_SDC=$(METAL_ECO_MODEL_SDC) \
	    $$(call run_pnr,flow/handoff_model.tcl),handoff_$(1))
$(METAL_ECO_HANDOFF)/$(FLOW_TOP)_$(1).spef: $(METAL_ECO_FINAL)/$(FLOW_TOP)_$(1).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call metal_eco_handoff_corner,$(corner))))

$(METAL_ECO_HANDOFF)/$(FLOW_TOP).gds: $(METAL_ECO_FINAL_GDS) $(METAL_ECO_REPORTS)/gds_layers.ok
	mkdir -p $(@D)
	cp $< $@

# layer check on the copy that is handed over
$(METAL_ECO_REPORTS)/handoff_gds_layers.ok: $(METAL_ECO_HANDOFF)/$(FLOW_TOP).gds scripts/check_gds_layers.py $(PLATFORM_LYT)
	$(call metal_eco_logged,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $< --tech $(PLATFORM_LYT) --top-layer M7,handoff_gds_layers)
	touch $@

# pins, straps and blockages of the abstract against the netlist
$(METAL_ECO_REPORTS)/handoff_abstract.ok: $(METAL_ECO_HANDOFF)/$(FLOW_TOP).lef $(METAL_ECO_HANDOFF)/$(FLOW_TOP).v \
    scripts/check_abstract.py
	$(call metal_eco_logged,python3 scripts/check_abstract.py $< --netlist $(METAL_ECO_HANDOFF)/$(FLOW_TOP).v \
	    --module $(FLOW_TOP),handoff_abstract_check)
	touch $@

# the change's copy of the seven-layer technology, and the script that derives it
$(METAL_ECO_HANDOFF)/tech/%: $(METAL_ECO_BUILD)/tech/%
	mkdir -p $(@D)
	cp $< $@
$(METAL_ECO_HANDOFF)/tech/make_tech7.py: flow/tech/make_tech7.py
	mkdir -p $(@D)
	cp $< $@

# manifest of every view with its sum and the commit, written at each call
$(METAL_ECO_HANDOFF)/MANIFEST: $(addprefix $(METAL_ECO_HANDOFF)/,$(HANDOFF_VIEWS)) \
    $(METAL_ECO_REPORTS)/handoff_gds_layers.ok $(METAL_ECO_REPORTS)/handoff_abstract.ok scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(METAL_ECO_HANDOFF) --expect $(HANDOFF_VIEWS)

$(foreach step,handoff_abstract $(foreach corner,$(HANDOFF_CORNERS),handoff_$(corner)),\
    $(eval $(METAL_ECO_BUILD)/$(step).sum: $$(METAL_ECO_INPUTS_$(step))))

# Compare the change's abstract with the base's and with release 3.0's. Against the base every pin
# shape, obstruction and feed point must be the same, as a metal-only change leaves them. Against
# 3.0 the ports, layers, edges, outline and order along each edge must be the same. Pin positions
# are only listed there, and so is the order of the scan pins, which follows each layout's chains.
METAL_ECO_FEED_POINTS := $(METAL_ECO_REPORTS)/feed_points.toml
METAL_ECO_BASE_FEED_POINTS := $(METAL_ECO_REPORTS)/feed_points_base.toml
METAL_ECO_BASE_ABSTRACT := $(SPARES_HANDOFF)/$(FLOW_TOP).lef
METAL_ECO_30_ABSTRACT := $(COMPACT_HANDOFF)/$(FLOW_TOP).lef
compare_to_base = python3 scripts/compare_abstract.py $(METAL_ECO_BASE_ABSTRACT) $(1) \
    --feed-points $(METAL_ECO_BASE_FEED_POINTS) $(METAL_ECO_FEED_POINTS)
compare_to_30 = python3 scripts/compare_abstract.py $(METAL_ECO_30_ABSTRACT) $(1) \
    --feed-points $(COMPACT_FEED_POINTS) $(METAL_ECO_FEED_POINTS) --new-outline --same-outline \
    --free-pins $(COMPACT_FREE_PINS)

$(METAL_ECO_FEED_POINTS): $(METAL_ECO_FINAL_DEF) scripts/feed_points.py
	mkdir -p $(@D)
	python3 scripts/feed_points.py $< --out $@
$(METAL_ECO_BASE_FEED_POINTS): $(SPARES_BUILD)/final/$(FLOW_TOP).def scripts/feed_points.py
	mkdir -p $(@D)
	python3 scripts/feed_points.py $< --out $@

# The base's hand-off is brought up to date at each call, since the base may still change. Release
# 3.0's is made only where it is missing, because its layout is released.
.PHONY: metal-eco-reference-abstracts
metal-eco-reference-abstracts:
	$(MAKE) --no-print-directory spares-handoff
	test -f $(METAL_ECO_30_ABSTRACT) || $(MAKE) --no-print-directory compact-handoff

metal-eco-abstract-compare: metal-eco-handoff metal-eco-reference-abstracts $(METAL_ECO_FEED_POINTS) \
    $(METAL_ECO_BASE_FEED_POINTS) scripts/compare_abstract.py scripts/feed_points.py
	mkdir -p $(METAL_ECO_LOGS)
	$(call compare_to_base,$(METAL_ECO_HANDOFF)/$(FLOW_TOP).lef) 2>&1 | tee $(METAL_ECO_LOGS)/abstract_compare_base.log; \
	    base=$${PIPESTATUS[0]}; \
	    $(call compare_to_30,$(METAL_ECO_HANDOFF)/$(FLOW_TOP).lef) 2>&1 | tee $(METAL_ECO_LOGS)/abstract_compare_3_0.log; \
	    release=$${PIPESTATUS[0]}; \
	    echo "metal-eco-abstract-compare: against the base $$base, against 3.0 $$release"; \
	    test $$base = 0 && test $$release = 0

# Both comparisons must refuse a copy of the change's abstract with two bits of a bus swapped, one
# with a pin moved to another edge and one with a wider outline. The target passes only when all six
# refusals are seen.
METAL_ECO_BAD_ABSTRACTS := $(METAL_ECO_BUILD)/bad_abstract
metal-eco-abstract-refusal: metal-eco-handoff metal-eco-reference-abstracts $(METAL_ECO_FEED_POINTS) \
    $(METAL_ECO_BASE_FEED_POINTS)
	mkdir -p $(METAL_ECO_BAD_ABSTRACTS)
	for fault in swap-bits other-edge; do \
	  python3 tests/abstract/bad_abstract.py $(METAL_ECO_HANDOFF)/$(FLOW_TOP).lef --fault $$fault \
	      --out $(METAL_ECO_BAD_ABSTRACTS)/$$fault.lef || exit 1; \
	  ! $(call compare_to_base,$(METAL_ECO_BAD_ABSTRACTS)/$$fault.lef) > $(METAL_ECO_BAD_ABSTRACTS)/$$fault.base.log 2>&1 \
	      || exit 1; \
	  ! $(call compare_to_30,$(METAL_ECO_BAD_ABSTRACTS)/$$fault.lef) > $(METAL_ECO_BAD_ABSTRACTS)/$$fault.3_0.log 2>&1 \
	      || exit 1; \
	  grep "FAIL" $(METAL_ECO_BAD_ABSTRACTS)/$$fault.base.log $(METAL_ECO_BAD_ABSTRACTS)/$$fault.3_0.log || exit 1; \
	done
	sed -E 's/^(\s*SIZE\s+)[0-9.]+/\1300.000/' $(METAL_ECO_HANDOFF)/$(FLOW_TOP).lef > $(METAL_ECO_BAD_ABSTRACTS)/wider.lef
	! $(call compare_to_base,$(METAL_ECO_BAD_ABSTRACTS)/wider.lef) > $(METAL_ECO_BAD_ABSTRACTS)/wider.base.log 2>&1
	! $(call compare_to_30,$(METAL_ECO_BAD_ABSTRACTS)/wider.lef) > $(METAL_ECO_BAD_ABSTRACTS)/wider.3_0.log 2>&1
	grep "FAIL outline: SIZE 214.38 BY 133.38 before, 300.000 BY 133.38 after" \
	    $(METAL_ECO_BAD_ABSTRACTS)/wider.base.log $(METAL_ECO_BAD_ABSTRACTS)/wider.3_0.log | wc -l | grep -qx 2
	grep -q "FAIL pins: pin patch_in_data\[0\] on M4" $(METAL_ECO_BAD_ABSTRACTS)/swap-bits.base.log
	grep -q "FAIL pins: pin patch_in_data\[0\] on M4" $(METAL_ECO_BAD_ABSTRACTS)/other-edge.base.log
	grep -q "FAIL order: west edge: bits of patch_in_data" $(METAL_ECO_BAD_ABSTRACTS)/swap-bits.3_0.log
	grep -q "FAIL edges: pin patch_in_data\[0\] on the west edge before, the east edge after" \
	    $(METAL_ECO_BAD_ABSTRACTS)/other-edge.3_0.log
	@echo "metal-eco-abstract-refusal: the three bad abstracts were refused against the base and against 3.0"

# Tables of the integration notes from the change's layout, its hand-off models and its mask
# comparison, then their comparison with the same tables of the base, which the same goals write
# into a copy of the notes. The sessions run with the first layout's build folder, so that the
# change's views keep their own rules.
METAL_ECO_REPORT_OUT := $(BUILD)/reports_metal_eco
METAL_ECO_BASE_REPORT_OUT := $(BUILD)/reports_metal_eco_base
METAL_ECO_REPORT_GOALS ?= clock-arrivals port-timing scan-enable pin-table
METAL_ECO_DOC := doc/integration_3_1.rst
METAL_ECO_PIN_TABLE := doc/pin_table_3_1.rst
METAL_ECO_BASE_DOC := $(METAL_ECO_BASE_REPORT_OUT)/integration_base.rst
METAL_ECO_BASE_PIN_TABLE := $(METAL_ECO_BASE_REPORT_OUT)/pin_table_base.rst
METAL_ECO_COMPARED := clock-arrivals port-timing scan-enable
METAL_ECO_REPORT_COMMON = FLOW_SETTINGS="$(SPARES_SETTINGS)" FLOW_SDC=$(COMPACT_SDC) FLOW_SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
    REPORT_CORE_PERIOD=$(COMPACT_CORE_PERIOD) REPORT_TARGET='make metal-eco-reports'
METAL_ECO_REPORT_VARIABLES = $(METAL_ECO_REPORT_COMMON) REPORT_BUILD=$(METAL_ECO_BUILD) REPORT_FINAL=$(METAL_ECO_FINAL) \
    REPORT_MODELS=$(METAL_ECO_HANDOFF) REPORT_OUT=$(METAL_ECO_REPORT_OUT) REPORT_DOC=$(METAL_ECO_DOC) \
    REPORT_PIN_TABLE=$(METAL_ECO_PIN_TABLE) FLOW_LOGS=$(METAL_ECO_LOGS) REPORT_LAYOUT_TARGET='make metal-eco'
METAL_ECO_BASE_REPORT_VARIABLES = $(METAL_ECO_REPORT_COMMON) REPORT_BUILD=$(SPARES_BUILD) \
    REPORT_FINAL=$(SPARES_BUILD)/final REPORT_MODELS=$(SPARES_HANDOFF) REPORT_OUT=$(METAL_ECO_BASE_REPORT_OUT) \
    REPORT_DOC=$(METAL_ECO_BASE_DOC) REPORT_PIN_TABLE=$(METAL_ECO_BASE_PIN_TABLE) \
    FLOW_LOGS=$(METAL_ECO_BASE_REPORT_OUT)/logs REPORT_LAYOUT_TARGET='make spares-gds'
metal-eco-reports: metal-eco-handoff metal-eco-reference-abstracts
	$(MAKE) --no-print-directory $(METAL_ECO_REPORT_GOALS) $(METAL_ECO_REPORT_VARIABLES)
	$(MAKE) --no-print-directory metal-eco-masks
	$(PYTHON) scripts/mask_table.py --report $(MASK_REPORT) --layout-commit $(LAYOUT_COMMIT) \
	    --target 'make metal-eco-reports' --masks-target 'make metal-eco-masks' \
	    --edits $(METAL_ECO_REPORTS)/metal_eco_edits.txt --changed $(METAL_ECO_BUILD)/changed_nets.txt --doc $(METAL_ECO_DOC)
	mkdir -p $(METAL_ECO_BASE_REPORT_OUT)
	cp $(METAL_ECO_DOC) $(METAL_ECO_BASE_DOC)
	$(MAKE) --no-print-directory $(METAL_ECO_REPORT_GOALS) $(METAL_ECO_BASE_REPORT_VARIABLES)
	$(PYTHON) scripts/release_compare.py --before $(METAL_ECO_BASE_DOC) $(METAL_ECO_BASE_PIN_TABLE) \
	    --after $(METAL_ECO_DOC) $(METAL_ECO_PIN_TABLE) --names '3.1 base' '3.1 revision' \
	    --sections $(METAL_ECO_COMPARED) --doc $(METAL_ECO_DOC) --target 'make metal-eco-reports'

# top-level trial of the change's hand-off views, with release 1.1's top and its 900 MHz core clock
METAL_ECO_TRIAL_BUILD := build/trial_metal_eco
metal-eco-trial: metal-eco-handoff
	$(MAKE) --no-print-directory trial TRIAL_HANDOFF=$(METAL_ECO_HANDOFF) TRIAL_BUILD=$(METAL_ECO_TRIAL_BUILD) \
	    TRIAL_SDC=trial/trial_top.sdc

# layout pictures of the change's final DEF, and the small one for the documents
METAL_ECO_PICTURES := $(METAL_ECO_BUILD)/pictures
METAL_ECO_PICTURE_FILES := $(foreach view,$(PICTURE_VIEWS),$(METAL_ECO_PICTURES)/$(FLOW_TOP)_$(view).png)
metal-eco-pictures: doc/layout_3_1.png runs/metal_eco_cells.png
$(METAL_ECO_PICTURE_FILES) &: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_BUILD)/tech/tech7.lef scripts/picture.tcl
	$(call metal_eco_logged,FLOW_BUILD=$(METAL_ECO_BUILD) PICTURE_DEF=$(METAL_ECO_FINAL_DEF) \
	    PICTURE_OUT=$(METAL_ECO_PICTURES)/$(FLOW_TOP) $(PICTURE_TOOL) scripts/picture.tcl,pictures)
doc/layout_3_1.png: $(METAL_ECO_PICTURES)/$(FLOW_TOP)_small.png
	cp $< $@

# the changed nets and the spares that the change took, over the base's units
metal-eco-map: runs/metal_eco_cells.png
runs/metal_eco_cells.png runs/metal_eco_cells_zoom.png &: scripts/metal_eco_map.py scripts/layout_units.py \
    $(METAL_ECO_FINAL_DEF) $(METAL_ECO_BUILD)/changed_nets.txt $(SPARES_BUILD)/synth/$(FLOW_TOP).v
	$(KLAYOUT_PYTHON) scripts/metal_eco_map.py --def $(METAL_ECO_FINAL_DEF) --netlist $(SPARES_BUILD)/synth/$(FLOW_TOP).v \
	    --edits $(METAL_ECO_REPORTS)/metal_eco_edits.txt --changed $(METAL_ECO_BUILD)/changed_nets.txt \
	    --out runs/metal_eco_cells.png --zoom-out runs/metal_eco_cells_zoom.png \
	    --title "release 3.1 change, its nets and the spares it uses, $(MAP_SOURCE)"
