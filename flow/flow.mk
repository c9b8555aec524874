# Layout flow through global placement

ifndef PNR_TOOL
include tools/tools.mk
endif

FLOW_BUILD ?= build/flow
FLOW_TOP := patch_evaluator
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= constraints/patch_evaluator_func.sdc
FLOW_SHIFT_SDC ?= constraints/patch_evaluator_shift.sdc
FLOW_TECH := $(FLOW_BUILD)/tech
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
# A grade's own settings folders, whose files the stages read in order after the first layout's of the
# same name (flow/load.tcl); release 1.0 has none.
FLOW_SETTINGS ?=
FLOW_SETTINGS_FILES := $(sort $(foreach folder,$(FLOW_SETTINGS),$(wildcard $(folder)/*.tcl $(folder)/*.tsv)))
export FLOW_BUILD FLOW_SDC FLOW_SHIFT_SDC FLOW_SETTINGS

PLACED_DEF := $(FLOW_BUILD)/scan_stitch.def
FLOW_STAGES := floorplan macros pins grid scan_swap place scan_stitch
FLOW_COMMON := flow/load.tcl flow/settings/common.tcl $(FLOW_SETTINGS_FILES) $(FLOW_SDC) $(FLOW_TECH)/tech7.lef \
    $(FLOW_TECH)/setRC.tcl

.PHONY: synth floorplan place flow-tech flow-check flow-clean FORCE

synth: $(FLOW_BUILD)/synth/$(FLOW_TOP).v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_REPORTS)/place_summary.txt
flow-tech: $(FLOW_TECH)/tech7.lef
flow-check: $(FLOW_REPORTS)/place_summary.txt
	python3 scripts/check_tech7.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_TECH)/tech7.lef \
	    --also $(FLOW_TECH)/setRC.tcl $(FLOW_TECH)/make_tracks.tcl $(FLOW_TECH)/routing_layers.tcl
	$(call flow_logged,$(call run_pnr,scripts/strap_share.tcl),strap_share)
	$(check_floorplan)
flow-clean:
	rm -rf $(FLOW_BUILD)

# floorplan and scan check of the placed design, on the settings and limits that the layout was made with
FLOW_LIMITS ?= signoff/patch_evaluator.limits.toml
# A layout on another outline names its die and core (width and height in um) and the least
# starting utilization that they give; the first layout's are frozen in the check.
FLOW_OUTLINE ?=
FLOW_MIN_UTILIZATION ?=
check_floorplan = python3 scripts/check_floorplan.py $(FLOW_BUILD) --limits $(FLOW_LIMITS) \
    --settings flow/settings $(foreach folder,$(FLOW_SETTINGS),--settings $(folder)) \
    $(if $(FLOW_OUTLINE),--outline $(FLOW_OUTLINE)) $(if $(FLOW_MIN_UTILIZATION),--min-utilization $(FLOW_MIN_UTILIZATION))

# Run a command with its output on the screen and in a log, and keep its exit status.
flow_logged = mkdir -p $(FLOW_LOGS); { $(1) 2>&1; echo $$? > $(FLOW_LOGS)/$(2).status; } | tee $(FLOW_LOGS)/$(2).log; \
    test "$$(cat $(FLOW_LOGS)/$(2).status)" = 0

# A stage runs again only when the content of its inputs changes: each stage's inputs are summed
# into a .sum file, which is rewritten only when the sums differ.
$(FLOW_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(FLOW_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# seven-layer technology
FLOW_INPUTS_tech := flow/tech/make_tech7.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(FLOW_PLATFORM)/setRC.tcl $(FLOW_PLATFORM)/openRoad/make_tracks.tcl $(FLOW_PLATFORM)/config.mk
$(FLOW_TECH)/tech7.lef $(FLOW_TECH)/setRC.tcl $(FLOW_TECH)/make_tracks.tcl $(FLOW_TECH)/routing_layers.tcl &: \
    $(FLOW_BUILD)/tech.sum
	python3 flow/tech/make_tech7.py --platform $(FLOW_PLATFORM) --out $(FLOW_TECH)
	python3 scripts/check_tech7.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_TECH)/tech7.lef \
	    --also $(FLOW_TECH)/setRC.tcl $(FLOW_TECH)/make_tracks.tcl $(FLOW_TECH)/routing_layers.tcl

# synthesis
FLOW_INPUTS_synth := $(SYNTH_SCRIPT) $(FLOW_RTL) $(FLOW_SDC) $(FLOW_TECH)/tech7.lef $(FLOW_TECH)/setRC.tcl
$(FLOW_BUILD)/synth/$(FLOW_TOP).v: $(FLOW_BUILD)/synth.sum
	$(call flow_logged,$(call run_synth,$(FLOW_BUILD)/synth,$(FLOW_TOP),$(FLOW_SDC),$(FLOW_TECH),$(FLOW_RTL)),synth)

# layout stages, each from the one before
FLOW_INPUTS_floorplan := $(FLOW_COMMON) flow/floorplan.tcl flow/settings/floorplan.tcl $(FLOW_BUILD)/synth/$(FLOW_TOP).v
FLOW_INPUTS_macros := $(FLOW_COMMON) flow/macros.tcl flow/settings/macros.tcl $(FLOW_BUILD)/floorplan.odb
FLOW_INPUTS_pins := $(FLOW_COMMON) flow/pins.tcl flow/settings/pins.tcl flow/settings/macros.tcl $(FLOW_BUILD)/macros.odb
FLOW_INPUTS_grid := $(FLOW_COMMON) flow/grid.tcl flow/settings/grid.tcl $(FLOW_BUILD)/pins.odb
FLOW_INPUTS_scan_swap := $(FLOW_COMMON) flow/scan_swap.tcl flow/settings/scan.tcl $(FLOW_BUILD)/grid.odb
FLOW_INPUTS_place := $(FLOW_COMMON) flow/place.tcl flow/spare_cells.tcl flow/spare_places.py flow/settings/place.tcl $(FLOW_BUILD)/scan_swap.odb
FLOW_INPUTS_scan_stitch := $(FLOW_COMMON) flow/scan_stitch.tcl flow/settings/scan.tcl flow/settings/pins.tcl \
    $(FLOW_BUILD)/place.odb
FLOW_INPUTS_place_report := $(FLOW_COMMON) flow/place_report.tcl $(FLOW_BUILD)/scan_stitch.odb

$(foreach stage,$(FLOW_STAGES),$(eval $(FLOW_BUILD)/$(stage).odb: $(FLOW_BUILD)/$(stage).sum))
$(FLOW_BUILD)/%.odb:
	$(call flow_logged,$(call run_pnr,flow/$*.tcl),$*)

# A failed check leaves no summary, so that the next run repeats it.
$(FLOW_REPORTS)/place_summary.txt: $(FLOW_BUILD)/place_report.sum
	$(call flow_logged,$(call run_pnr,flow/place_report.tcl),place_report) || { rm -f $@; exit 1; }

# sum each step after its inputs are made
$(foreach step,tech synth $(FLOW_STAGES) place_report,$(eval $(FLOW_BUILD)/$(step).sum: $$(FLOW_INPUTS_$(step))))
