# Release 3.1's change: the winding control mapped by hand onto the base's spare cells, with only
# M1 to M4 and V1 to V3 changed. Each stage reads the one before from build/metal_eco.

ifndef SPARES_BUILD
include flow/spares.mk
endif

METAL_ECO_BUILD := build/metal_eco
METAL_ECO_LOGS := $(METAL_ECO_BUILD)/logs
METAL_ECO_REPORTS := $(METAL_ECO_BUILD)/reports
METAL_ECO_START_DB := $(SPARES_BUILD)/final/$(FLOW_TOP).odb
METAL_ECO_FINAL := $(METAL_ECO_BUILD)/final
METAL_ECO_FINAL_DB := $(METAL_ECO_FINAL)/$(FLOW_TOP).odb
METAL_ECO_FINAL_DEF := $(METAL_ECO_FINAL)/$(FLOW_TOP).def
METAL_ECO_FINAL_GDS := $(METAL_ECO_FINAL)/$(FLOW_TOP).gds
METAL_ECO_FINAL_VIEWS := $(METAL_ECO_FINAL_DB) $(METAL_ECO_FINAL_DEF) $(METAL_ECO_FINAL)/$(FLOW_TOP).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(METAL_ECO_FINAL)/$(FLOW_TOP)_$(corner).spef)
METAL_ECO_TECH_FILES := $(addprefix $(METAL_ECO_BUILD)/tech/,tech7.lef setRC.tcl make_tracks.tcl routing_layers.tcl)

# The stages read the base's settings and then the change's own, from the change's folder.
METAL_ECO_ENV := FLOW_BUILD=$(METAL_ECO_BUILD) FLOW_SETTINGS="$(SPARES_SETTINGS)" FLOW_SDC=$(COMPACT_SDC) \
    FLOW_SHIFT_SDC=$(COMPACT_SHIFT_SDC) METAL_ECO_START_DB=$(METAL_ECO_START_DB)
run_metal_eco_pnr = $(METAL_ECO_ENV) $(call run_pnr,$(1))
METAL_ECO_COMMON := flow/load.tcl flow/settings/common.tcl $(foreach folder,$(SPARES_SETTINGS),$(wildcard $(folder)/*.tcl)) \
    flow/settings/backend.tcl flow/settings/scan.tcl flow/settings/metal_eco.tcl $(COMPACT_SDC) $(COMPACT_SHIFT_SDC) \
    $(METAL_ECO_TECH_FILES)

.PHONY: metal-eco metal-eco-edit metal-eco-route metal-eco-clean

metal-eco: $(METAL_ECO_FINAL_GDS) $(METAL_ECO_REPORTS)/gds_layers.ok
metal-eco-edit: $(METAL_ECO_BUILD)/edit.odb
metal-eco-route: $(METAL_ECO_BUILD)/spliced.def
metal-eco-clean:
	rm -rf $(METAL_ECO_BUILD)/edit* $(METAL_ECO_BUILD)/routed_scratch.def $(METAL_ECO_BUILD)/spliced.def \
	    $(METAL_ECO_BUILD)/eco.odb $(METAL_ECO_FINAL) $(METAL_ECO_REPORTS)

# Run a step with its output on the screen and in a log, with its run time, and keep its exit status.
metal_eco_logged = mkdir -p $(METAL_ECO_LOGS); start=$$(date +%s); \
    { $(1) 2>&1; echo $$? > $(METAL_ECO_LOGS)/$(2).status; } | tee $(METAL_ECO_LOGS)/$(2).log; \
    echo "metal_eco: $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(METAL_ECO_LOGS)/$(2).log; \
    test "$$(cat $(METAL_ECO_LOGS)/$(2).status)" = 0

# A stage runs again only when the content of its inputs changes, as in the first layout.
$(METAL_ECO_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_ECO_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_ECO_BUILD)/tech/%: $(SPARES_BUILD)/tech/%
	mkdir -p $(@D)
	cp $< $@

# The base's final database, built by its own flow. Inside the base's own runs this file is the first
# layout's final view, whose rule must stand alone.
ifneq ($(FLOW_BUILD),$(SPARES_BUILD))
$(METAL_ECO_START_DB) $(SPARES_BUILD)/scan_chains.tsv \
    $(foreach corner,$(HANDOFF_CORNERS),$(SPARES_BUILD)/final/$(FLOW_TOP)_$(corner).spef) &:
	$(MAKE) --no-print-directory spares-final
$(addprefix $(SPARES_BUILD)/tech/,tech7.lef setRC.tcl make_tracks.tcl routing_layers.tcl) &:
	$(MAKE) --no-print-directory spares-flow-tech
endif

# the change mapped onto spares, found by query, with the changed nets unrouted
METAL_ECO_INPUTS_edit := $(METAL_ECO_COMMON) flow/metal_eco/edit.tcl $(METAL_ECO_START_DB) $(SPARES_BUILD)/scan_chains.tsv \
    $(foreach corner,$(HANDOFF_CORNERS),$(SPARES_BUILD)/final/$(FLOW_TOP)_$(corner).spef)
$(METAL_ECO_BUILD)/edit.odb $(METAL_ECO_BUILD)/edit.def $(METAL_ECO_BUILD)/changed_nets.txt \
    $(METAL_ECO_BUILD)/scan_chains.tsv &: \
    $(METAL_ECO_BUILD)/edit.sum
	$(call metal_eco_logged,$(call run_metal_eco_pnr,flow/metal_eco/edit.tcl),edit)

# the changed nets routed on M1 to M4 in a scratch session that holds every other wire, then
# spliced into the edited DEF
METAL_ECO_INPUTS_route := $(METAL_ECO_COMMON) flow/settings/backend_route.tcl flow/metal_eco/route.tcl \
    $(METAL_ECO_BUILD)/edit.def $(METAL_ECO_BUILD)/changed_nets.txt
$(METAL_ECO_BUILD)/routed_scratch.def: $(METAL_ECO_BUILD)/route.sum
	$(call metal_eco_logged,$(call run_metal_eco_pnr,flow/metal_eco/route.tcl),route)
$(METAL_ECO_BUILD)/spliced.def: flow/metal_eco/splice.py $(METAL_ECO_BUILD)/edit.def \
    $(METAL_ECO_BUILD)/routed_scratch.def $(METAL_ECO_BUILD)/changed_nets.txt
	$(call metal_eco_logged,python3 flow/metal_eco/splice.py --edited $(METAL_ECO_BUILD)/edit.def \
	    --routed $(METAL_ECO_BUILD)/routed_scratch.def --changed $(METAL_ECO_BUILD)/changed_nets.txt --out $@,splice)

METAL_ECO_INPUTS_database := $(METAL_ECO_COMMON) flow/metal_eco/database.tcl $(METAL_ECO_BUILD)/spliced.def
$(METAL_ECO_BUILD)/eco.odb: $(METAL_ECO_BUILD)/database.sum
	$(call metal_eco_logged,$(call run_metal_eco_pnr,flow/metal_eco/database.tcl),database)

# final views by the first layout's own stage, and the GDS
METAL_ECO_INPUTS_final := $(METAL_ECO_COMMON) flow/final.tcl $(METAL_ECO_BUILD)/eco.odb
$(METAL_ECO_FINAL_VIEWS) &: $(METAL_ECO_BUILD)/final.sum
	$(call metal_eco_logged,$(call run_metal_eco_pnr,flow/final.tcl),final)

METAL_ECO_GDS_LEFS := $(METAL_ECO_BUILD)/tech/tech7.lef $(filter-out $(FLOW_TECH)/tech7.lef,$(GDS_LEFS))
METAL_ECO_INPUTS_gds := flow/gds.py $(METAL_ECO_FINAL_DEF) $(METAL_ECO_GDS_LEFS) $(GDS_CELLS) $(PLATFORM_LYT)
$(METAL_ECO_FINAL_GDS): $(METAL_ECO_BUILD)/gds.sum
	$(call metal_eco_logged,$(KLAYOUT_PYTHON) flow/gds.py --def $(METAL_ECO_FINAL_DEF) --top $(FLOW_TOP) \
	    --tech $(PLATFORM_LYT) --lef $(METAL_ECO_GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@,gds)

$(METAL_ECO_REPORTS)/gds_layers.ok: $(METAL_ECO_FINAL_GDS) scripts/check_gds_layers.py $(PLATFORM_LYT)
	$(call metal_eco_logged,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $< --tech $(PLATFORM_LYT) --top-layer M7,gds_layers)
	touch $@

# sum each stage's inputs once they are made
$(foreach step,edit route database final gds,$(eval $(METAL_ECO_BUILD)/$(step).sum: $$(METAL_ECO_INPUTS_$(step))))

# Synthesis of the patched RTL with the first layout's script: sign-off's equivalence compares the
# change's final netlist with it, and its stages guide the project's own proofs.
METAL_ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(METAL_ECO_DESIGN) 2>/dev/null)
METAL_ECO_SYNTH := $(METAL_ECO_BUILD)/synth/$(FLOW_TOP).v
METAL_ECO_INPUTS_synth = $(SYNTH_SCRIPT) $(COMPACT_SDC) $(METAL_ECO_TECH_FILES) $(METAL_ECO_DESIGN) $(METAL_ECO_RTL)
.PHONY: metal-eco-synth
metal-eco-synth: $(METAL_ECO_SYNTH)
$(METAL_ECO_SYNTH): $(METAL_ECO_BUILD)/synth.sum
	$(call metal_eco_logged,$(call run_synth,$(METAL_ECO_BUILD)/synth,$(FLOW_TOP),$(COMPACT_SDC),$(METAL_ECO_BUILD)/tech,$(METAL_ECO_RTL)),synth)
$(METAL_ECO_BUILD)/synth.sum: $(METAL_ECO_INPUTS_synth)

# Project checks on the change's layout. Each runs even when an earlier one fails, and the target
# fails if any of them did.
METAL_ECO_CHECKS := metal-eco-scan-shift metal-eco-xprop metal-eco-xprop-netlist metal-eco-slvt metal-eco-clock \
    metal-eco-straps metal-eco-gds-layers metal-eco-floorplan metal-eco-equiv metal-eco-equiv-registers \
    metal-eco-masks metal-eco-masks-refusal
METAL_ECO_CHECK_STATUS := $(METAL_ECO_BUILD)/checks.status
METAL_ECO_CHECK_VARIABLES = CHECK_DEF=$(METAL_ECO_FINAL_DEF) CHECK_CHAINS=$(METAL_ECO_BUILD)/scan_chains.tsv \
    SCAN_OUT=$(METAL_ECO_BUILD)/scan XPROP_OUT=$(METAL_ECO_BUILD)/xprop \
    TECH_LEF=$(METAL_ECO_BUILD)/tech/tech7.lef
.PHONY: metal-eco-checks $(filter-out metal-eco-masks metal-eco-masks-refusal,$(METAL_ECO_CHECKS))

metal-eco-checks: $(METAL_ECO_FINAL_GDS)
	rm -f $(METAL_ECO_CHECK_STATUS)
	for check in $(METAL_ECO_CHECKS); do \
	  echo "metal-eco-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(METAL_ECO_CHECK_STATUS); \
	done
	@cat $(METAL_ECO_CHECK_STATUS)
	! grep -qv ' 0$$' $(METAL_ECO_CHECK_STATUS)

# shift through every chain, spare flops and the clockwise register included, and the four-state
# reset run, on the netlist of the final DEF
metal-eco-scan-shift metal-eco-xprop-netlist: metal-eco-%: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_BUILD)/scan_chains.tsv
	$(MAKE) --no-print-directory $* $(METAL_ECO_CHECK_VARIABLES)

# four-state reset run on the patched RTL and the macros' models
metal-eco-xprop: $(METAL_ECO_DESIGN)
	mkdir -p $(METAL_ECO_BUILD)/xprop
	printf '%s\n' $(METAL_ECO_RTL) $(sort $(wildcard $(METAL_ECO_SRC)/sim/models/*.v)) > $(METAL_ECO_BUILD)/xprop/rtl.f
	$(PYTHON) scripts/xprop.py --files $(METAL_ECO_BUILD)/xprop/rtl.f --out $(METAL_ECO_BUILD)/xprop/rtl

metal-eco-slvt: $(METAL_ECO_FINAL_DEF)
	$(PYTHON) scripts/slvt_share.py $(METAL_ECO_FINAL_DEF)

# insertion delay and skew at SS on the extracted wires
metal-eco-clock: $(METAL_ECO_FINAL_VIEWS)
	$(call metal_eco_logged,$(METAL_ECO_ENV) CLOCK_REPORT_DB=$(METAL_ECO_FINAL_DB) \
	    CLOCK_REPORT_SPEF=$(METAL_ECO_FINAL)/$(FLOW_TOP)_SS.spef CLOCK_REPORT_FILE=$(METAL_ECO_REPORTS)/clock_final.rpt \
	    $(call run_pnr,scripts/clock_report.tcl),clock_final)

metal-eco-straps: $(METAL_ECO_FINAL_DB)
	$(call metal_eco_logged,$(METAL_ECO_ENV) STRAP_DB=$(METAL_ECO_FINAL_DB) $(call run_pnr,scripts/strap_share.tcl),strap_share)

metal-eco-gds-layers: $(METAL_ECO_REPORTS)/gds_layers.ok

# outline, least starting utilization, macros, pins and chains of the base's settings, on the final DEF
metal-eco-floorplan: $(METAL_ECO_FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py $(SPARES_BUILD) --limits $(COMPACT_LIMITS) --settings flow/settings \
	    $(foreach folder,$(SPARES_SETTINGS),--settings $(folder)) --outline $(COMPACT_OUTLINE) \
	    --min-utilization $(COMPACT_MIN_UTILIZATION) --placed $(METAL_ECO_FINAL_DEF)

# equivalence of the final netlist and the patched RTL, and of every register of it
METAL_ECO_EQUIV_VARIABLES = EQUIV_BUILD=$(METAL_ECO_BUILD)/equiv EQUIV_DB=$(METAL_ECO_FINAL_DB) \
    EQUIV_DESIGN=$(METAL_ECO_DESIGN) EQUIV_RTL="$(METAL_ECO_RTL)" EQUIV_STAGES=$(METAL_ECO_BUILD)/synth/stages \
    EQUIV_SYNTH_NETLIST=$(METAL_ECO_SYNTH)
metal-eco-equiv: $(METAL_ECO_FINAL_DB) $(METAL_ECO_SYNTH)
	$(MAKE) --no-print-directory equiv $(METAL_ECO_EQUIV_VARIABLES)
metal-eco-equiv-registers: $(METAL_ECO_FINAL_DB) $(METAL_ECO_SYNTH)
	$(MAKE) --no-print-directory equiv-registers $(METAL_ECO_EQUIV_VARIABLES) \
	    EQUIV_POINTS="$(wildcard $(BUILD)/signoff/$(TOP)_metal_eco/rtl/points.txt)" EQUIV_INSERTED='spare_cell_*_flop_*'

# slack of the touched paths on the change's final database, beside the edit stage's figures of the base
.PHONY: metal-eco-paths
metal-eco-paths: $(METAL_ECO_REPORTS)/metal_eco_slack_after.rpt
$(METAL_ECO_REPORTS)/metal_eco_slack_after.rpt: $(METAL_ECO_FINAL_VIEWS) flow/metal_eco/paths.tcl flow/settings/metal_eco.tcl
	$(call metal_eco_logged,$(call run_metal_eco_pnr,flow/metal_eco/paths.tcl),paths)

# the touched end points before and after, worst slack by group, scene and check
.PHONY: metal-eco-slack
metal-eco-slack: $(METAL_ECO_REPORTS)/metal_eco_slack_after.rpt scripts/metal_eco_slack.py
	python3 scripts/metal_eco_slack.py --before $(METAL_ECO_REPORTS)/metal_eco_slack_before.rpt \
	    --after $(METAL_ECO_REPORTS)/metal_eco_slack_after.rpt | tee $(METAL_ECO_REPORTS)/metal_eco_slack.txt
