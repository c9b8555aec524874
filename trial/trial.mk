# Top-level trial of the block from its hand-off folder

-include tools/trial.mk

TRIAL_BUILD ?= build/trial
TRIAL_HANDOFF ?= $(HANDOFF_DIR)
# constraints of the top, whose core clock is that of the grade under trial
TRIAL_SDC ?= trial/trial_top.sdc
TRIAL_TOP := trial_top
TRIAL_CORNERS := SS FF
TRIAL_LOGS := $(TRIAL_BUILD)/logs
TRIAL_CELL_LIBS := $(foreach group,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
    AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,\
    $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))
TRIAL_LAYOUT := $(TRIAL_BUILD)/$(TRIAL_TOP).odb $(TRIAL_BUILD)/$(TRIAL_TOP).def $(TRIAL_BUILD)/$(TRIAL_TOP).spef
TRIAL_GDS_LEFS := $(TRIAL_HANDOFF)/tech/tech7.lef \
    $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TRIAL_HANDOFF)/$(FLOW_TOP).lef
TRIAL_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    $(TRIAL_HANDOFF)/$(FLOW_TOP).gds
export TRIAL_BUILD TRIAL_SDC
# the trial's scripts read the folder as HANDOFF_DIR
trial_pnr = HANDOFF_DIR=$(TRIAL_HANDOFF) $(call run_pnr,$(1))

# Run a step with its output on the screen and in a log, and keep its exit status.
trial_logged = mkdir -p $(TRIAL_LOGS); { $(1) 2>&1; echo $$? > $(TRIAL_LOGS)/$(2).status; } | tee $(TRIAL_LOGS)/$(2).log; \
    test "$$(cat $(TRIAL_LOGS)/$(2).status)" = 0

.PHONY: trial

trial: $(TRIAL_BUILD)/summary.txt

# The trial reads the hand-off folder only after it matches its manifest.
$(TRIAL_BUILD)/handoff.ok: $(TRIAL_HANDOFF)/MANIFEST scripts/handoff_manifest.py
	$(call trial_logged,python3 scripts/handoff_manifest.py $(TRIAL_HANDOFF) --check,handoff)
	touch $@

# netlist of the top around the block
$(TRIAL_BUILD)/$(TRIAL_TOP).v: trial/$(TRIAL_TOP).v $(TRIAL_SDC) $(TRIAL_BUILD)/handoff.ok
	$(call trial_logged,$(call run_trial_synth,$(TRIAL_TOP),$(TRIAL_CELL_LIBS) $(TRIAL_HANDOFF)/$(FLOW_TOP)_SS.lib,\
	    $(FLOW_TOP),$(TRIAL_SDC),$@,trial/$(TRIAL_TOP).v),synth)

# floorplan, grid, placement, routing and extraction
$(TRIAL_LAYOUT) &: $(TRIAL_BUILD)/$(TRIAL_TOP).v trial/layout.tcl trial/settings.tcl $(TRIAL_SDC)
	$(call trial_logged,$(call trial_pnr,trial/layout.tcl),layout)

# pins reached and supplies joined
$(TRIAL_BUILD)/connections.txt: $(TRIAL_LAYOUT) trial/connections.tcl trial/settings.tcl $(TRIAL_WIRING_HOOK)
	$(call trial_logged,TRIAL_WIRING_HOOK=$(TRIAL_WIRING_HOOK) $(call trial_pnr,trial/connections.tcl),connections)

# GDS of the top with the block's own, and the layer check on it
$(TRIAL_BUILD)/$(TRIAL_TOP).gds: $(TRIAL_BUILD)/$(TRIAL_TOP).def flow/gds.py $(TRIAL_GDS_LEFS) $(TRIAL_GDS_CELLS)
	$(call trial_logged,$(KLAYOUT_PYTHON) flow/gds.py --def $< --top $(TRIAL_TOP) --tech $(PLATFORM_LYT) \
	    --lef $(TRIAL_GDS_LEFS) --gds $(TRIAL_GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@,gds)
$(TRIAL_BUILD)/gds_layers.txt: $(TRIAL_BUILD)/$(TRIAL_TOP).gds scripts/check_gds_layers.py
	$(call trial_logged,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $< --tech $(PLATFORM_LYT) --top-layer M7,gds_layers) \
	    || true
	cp $(TRIAL_LOGS)/gds_layers.log $@

# the block's mean register arrival and the interface timing, each corner in a session of its own
define trial_corner
$(TRIAL_BUILD)/clock_arrival_$(1).tcl: $(TRIAL_BUILD)/handoff.ok trial/clock_arrival.tcl trial/settings.tcl
	$$(call trial_logged,TRIAL_CORNER=$(1) $$(call trial_pnr,trial/clock_arrival.tcl),clock_arrival_$(1))
$(TRIAL_BUILD)/interface_$(1).txt: $(TRIAL_BUILD)/clock_arrival_$(1).tcl $(TRIAL_LAYOUT) trial/timing.tcl trial/settings.tcl
	$$(call trial_logged,TRIAL_CORNER=$(1) $$(call trial_pnr,trial/timing.tcl),timing_$(1))
endef
$(foreach corner,$(TRIAL_CORNERS),$(eval $(call trial_corner,$(corner))))

# Every figure in one table; the target fails on an unreached pin, an unjoined supply, a shape
# above M7 or an interface miss, after all of them are measured.
$(TRIAL_BUILD)/summary.txt: $(TRIAL_BUILD)/connections.txt $(TRIAL_BUILD)/gds_layers.txt \
    $(foreach corner,$(TRIAL_CORNERS),$(TRIAL_BUILD)/interface_$(corner).txt $(TRIAL_BUILD)/clock_arrival_$(corner).tcl) \
    trial/summary.py
	python3 trial/summary.py $(TRIAL_BUILD) --corners $(TRIAL_CORNERS) --out $@
