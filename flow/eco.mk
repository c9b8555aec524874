# Functional change on the routed layout of release 1.0

ifndef FINAL_DB
include flow/backend.mk
endif
-include tools/eco.mk

ECO_BUILD := build/eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_THREADS := 8

# patched copy of the sources, release 1.1's patch alone (later patches in eco/ belong to later releases)
ECO_PATCHES ?= eco/shared_edge.patch
ECO_COPIED := rtl model tb tests sim design.json
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)

# the netlists before and after, and the routed database of release 1.0 that the change starts from
ECO_START_SYNTH := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
ECO_SYNTH := $(ECO_BUILD)/synth/$(FLOW_TOP).v
ECO_START_DB := $(FINAL_DB)
ECO_LEFS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram7_64x21 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)

# final views, written by the first layout's final stage and GDS merge into the change's folder
ECO_FINAL := $(ECO_BUILD)/final
ECO_FINAL_DB := $(ECO_FINAL)/$(FLOW_TOP).odb
ECO_FINAL_DEF := $(ECO_FINAL)/$(FLOW_TOP).def
ECO_FINAL_GDS := $(ECO_FINAL)/$(FLOW_TOP).gds
ECO_FINAL_VIEWS := $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL)/$(FLOW_TOP).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(ECO_FINAL)/$(FLOW_TOP)_$(corner).spef)
ECO_CHAINS := $(ECO_BUILD)/scan_chains.tsv

# The layout stages read their settings and databases from the change's folder, and its own
# copy of the seven-layer technology.
ECO_TECH_FILES := $(addprefix $(ECO_BUILD)/tech/,tech7.lef setRC.tcl make_tracks.tcl routing_layers.tcl)
ECO_ENV := FLOW_BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_START_DB=$(ECO_START_DB)
run_eco_pnr = $(ECO_ENV) $(call run_pnr,$(1))
ECO_COMMON := flow/load.tcl flow/settings/common.tcl flow/settings/eco_change.tcl flow/eco/common.tcl $(ECO_TECH_FILES)

.PHONY: eco-src eco-synth eco-changes eco eco-checks eco-clean

eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)
eco-changes: $(ECO_BUILD)/changes/edits.tsv
eco: $(ECO_FINAL_GDS) $(ECO_REPORTS)/gds_layers.ok
eco-clean:
	rm -rf $(ECO_BUILD)

# Run a step with its output on the screen and in a log, with its run time, and keep its exit status.
eco_logged = mkdir -p $(ECO_LOGS); start=$$(date +%s); \
    { $(1) 2>&1; echo $$? > $(ECO_LOGS)/$(2).status; } | tee $(ECO_LOGS)/$(2).log; \
    echo "eco: $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/$(2).log; \
    test "$$(cat $(ECO_LOGS)/$(2).status)" = 0

# A stage runs again only when the content of its inputs changes, as in the first layout.
$(ECO_BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the sources and apply the patches. A patch that does not apply cleanly stops here.
ECO_INPUTS_src := flow/eco/sources.py $(ECO_PATCHES) \
    $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' -not -path '*/obj_dir/*' | sort)
$(ECO_DESIGN): $(ECO_BUILD)/src.sum
	$(call eco_logged,python3 flow/eco/sources.py --out $(ECO_SRC) $(ECO_PATCHES),src)

# synthesis of the patched RTL, with the script and settings of the first layout
ECO_INPUTS_synth = $(SYNTH_SCRIPT) $(FLOW_SDC) $(FLOW_TECH)/tech7.lef $(FLOW_TECH)/setRC.tcl $(ECO_DESIGN) $(ECO_RTL)
$(ECO_SYNTH): $(ECO_BUILD)/synth.sum
	$(call eco_logged,$(call run_synth,$(ECO_BUILD)/synth,$(FLOW_TOP),$(FLOW_SDC),$(FLOW_TECH),$(ECO_RTL)),synth)

# Changed points: the equivalence checker finds the points that differ between the two netlists
# and proves the others equal, and the cones of the points that differ are listed for copying.
ECO_INPUTS_changes := flow/eco/changes.py flow/eco/netlist.py $(CHANGE_PROOF_SCRIPT) $(ECO_START_SYNTH) $(ECO_SYNTH)
$(ECO_BUILD)/changes/edits.tsv: $(ECO_BUILD)/changes.sum
	mkdir -p $(ECO_BUILD)/changes
	$(call eco_logged,$(call run_change_proof,$(ECO_START_SYNTH),$(ECO_SYNTH),$(ECO_LEFS),$(ECO_BUILD)/changes/proof,$(ECO_BUILD)/changes/differ.txt),proof)
	$(call eco_logged,python3 flow/eco/changes.py --old $(ECO_START_SYNTH) --new $(ECO_SYNTH) --lef $(ECO_LEFS) \
	    --differ $(ECO_BUILD)/changes/differ.txt --out $(ECO_BUILD)/changes,changes)

$(ECO_BUILD)/tech/%: $(FLOW_TECH)/%
	mkdir -p $(@D)
	cp $< $@

# layout stages on the routed database of release 1.0, each from the one before
ECO_INPUTS_cones := $(ECO_COMMON) flow/eco/cones.tcl $(ECO_BUILD)/changes/edits.tsv $(ECO_START_DB)
ECO_INPUTS_scan := $(ECO_COMMON) flow/eco/scan.tcl flow/settings/scan.tcl $(ECO_BUILD)/cones.odb
ECO_INPUTS_place := $(ECO_COMMON) flow/eco/place.tcl $(ECO_BUILD)/scan.odb
ECO_INPUTS_route := $(ECO_COMMON) $(BACKEND_COMMON) flow/eco/route.tcl flow/settings/backend_route.tcl $(ECO_BUILD)/place.odb
ECO_STAGES := cones scan place route
$(foreach stage,$(ECO_STAGES),$(eval $(ECO_BUILD)/$(stage).odb: $(ECO_BUILD)/$(stage).sum))
$(ECO_BUILD)/%.odb: PNR_THREADS := $(ECO_THREADS)
$(ECO_BUILD)/%.odb:
	$(call eco_logged,$(call run_eco_pnr,flow/eco/$*.tcl),$*)

# timing repair on extracted wires, then the final views by the first layout's own stages
ECO_INPUTS_eco := $(ECO_COMMON) $(BACKEND_COMMON) flow/eco/repair.tcl flow/settings/backend_route.tcl \
    $(ECO_BUILD)/route.odb
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sum
	$(call eco_logged,$(call run_eco_pnr,flow/eco/repair.tcl),repair)

ECO_INPUTS_final := $(BACKEND_COMMON) $(ECO_TECH_FILES) flow/final.tcl $(ECO_BUILD)/eco.odb
$(ECO_FINAL_VIEWS): PNR_THREADS := $(ECO_THREADS)
$(ECO_FINAL_VIEWS) &: $(ECO_BUILD)/final.sum
	$(call eco_logged,$(call run_eco_pnr,flow/final.tcl),final)

ECO_INPUTS_gds := flow/gds.py $(ECO_FINAL_DEF) $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_LYT)
$(ECO_FINAL_GDS): $(ECO_BUILD)/gds.sum
	$(call eco_logged,$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_FINAL_DEF) --top $(FLOW_TOP) --tech $(PLATFORM_LYT) \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@,gds)

# Frozen table of the change's sign-off, from the final DEFs of release 1.0 and of the change.
# The table is committed, so that the exceptions can be read with their reasons.
ECO_FROZEN := signoff/patch_evaluator_eco.frozen.toml
.PHONY: eco-frozen
eco-frozen: $(ECO_FINAL_DEF) $(FINAL_DEF)
	$(PYTHON) flow/eco/frozen.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) --out $(ECO_FROZEN)

# Project checks on the change's layout. Each runs even when an earlier one fails, and the
# target fails if any of them did.
ECO_CHECKS := eco-scan-shift eco-xprop eco-xprop-netlist eco-slvt eco-clock eco-straps eco-gds-layers \
    eco-floorplan eco-equiv eco-equiv-fma eco-equiv-registers
ECO_CHECK_STATUS := $(ECO_BUILD)/checks.status
.PHONY: $(ECO_CHECKS)

eco-checks: $(ECO_FINAL_GDS)
	rm -f $(ECO_CHECK_STATUS)
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(ECO_CHECK_STATUS); \
	done
	@cat $(ECO_CHECK_STATUS)
	! grep -qv ' 0$$' $(ECO_CHECK_STATUS)

# shift through every chain, and the four-state reset run, on the netlist of the final DEF
ECO_CHECK_VARIABLES := CHECK_DEF=$(ECO_FINAL_DEF) CHECK_CHAINS=$(ECO_CHAINS) SCAN_OUT=$(ECO_BUILD)/scan \
    XPROP_OUT=$(ECO_BUILD)/xprop
eco-scan-shift: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory scan-shift $(ECO_CHECK_VARIABLES)
eco-xprop-netlist: $(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory xprop-netlist $(ECO_CHECK_VARIABLES)

# four-state reset run on the patched RTL and the patched models of the macros
eco-xprop: $(ECO_DESIGN)
	mkdir -p $(ECO_BUILD)/xprop
	printf '%s\n' $(ECO_RTL) $(sort $(wildcard $(ECO_SRC)/sim/models/*.v)) > $(ECO_BUILD)/xprop/rtl.f
	$(PYTHON) scripts/xprop.py --files $(ECO_BUILD)/xprop/rtl.f --out $(ECO_BUILD)/xprop/rtl

eco-slvt: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/slvt_share.py $(ECO_FINAL_DEF)

# insertion delay and skew at SS on the extracted wires
eco-clock: $(ECO_FINAL_VIEWS)
	$(call eco_logged,$(ECO_ENV) CLOCK_REPORT_DB=$(ECO_FINAL_DB) CLOCK_REPORT_SPEF=$(ECO_FINAL)/$(FLOW_TOP)_SS.spef \
	    CLOCK_REPORT_FILE=$(ECO_REPORTS)/clock_final.rpt $(call run_pnr,scripts/clock_report.tcl),clock_final)

eco-straps: $(ECO_FINAL_DB)
	$(call eco_logged,$(ECO_ENV) STRAP_DB=$(ECO_FINAL_DB) $(call run_pnr,scripts/strap_share.tcl),strap_share)

# no shape above M7
eco-gds-layers: $(ECO_REPORTS)/gds_layers.ok
$(ECO_REPORTS)/gds_layers.ok: $(ECO_FINAL_GDS) scripts/check_gds_layers.py $(PLATFORM_LYT)
	$(call eco_logged,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(ECO_FINAL_GDS) --tech $(PLATFORM_LYT) --top-layer M7,gds_layers)
	touch $@

# the frozen outline, macros, pins and chains, on the final DEF
eco-floorplan: $(ECO_FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD) --placed $(ECO_FINAL_DEF)

# equivalence of the final netlist and the patched RTL
eco-equiv: $(ECO_FINAL_DB) $(ECO_SYNTH)
	$(MAKE) --no-print-directory equiv EQUIV_BUILD=$(ECO_BUILD)/equiv EQUIV_DB=$(ECO_FINAL_DB) EQUIV_DESIGN=$(ECO_DESIGN) \
	    EQUIV_RTL="$(ECO_RTL)" EQUIV_STAGES=$(ECO_BUILD)/synth/stages EQUIV_SYNTH_NETLIST=$(ECO_SYNTH)

# the FMA units of the final netlist, register by register, since the ECO leaves them as they were
eco-equiv-fma: $(ECO_FINAL_VIEWS)
	$(MAKE) --no-print-directory equiv-fma EQUIV_BUILD=$(ECO_BUILD)/equiv EQUIV_FMA_NETLIST=$(ECO_FINAL)/$(FLOW_TOP).v

# every register of the final netlist against the patched RTL, with the points that the sign-off's
# rtl check left open sorted by unit
eco-equiv-registers: $(ECO_FINAL_DB) $(ECO_SYNTH)
	$(MAKE) --no-print-directory equiv-registers EQUIV_BUILD=$(ECO_BUILD)/equiv EQUIV_DB=$(ECO_FINAL_DB) \
	    EQUIV_DESIGN=$(ECO_DESIGN) EQUIV_RTL="$(ECO_RTL)" EQUIV_STAGES=$(ECO_BUILD)/synth/stages \
	    EQUIV_SYNTH_NETLIST=$(ECO_SYNTH) EQUIV_POINTS="$(wildcard build/signoff/$(FLOW_TOP)-eco/rtl/points.txt)"

# sum each step's inputs once they are made
$(foreach step,src synth changes $(ECO_STAGES) eco final gds,$(eval $(ECO_BUILD)/$(step).sum: $$(ECO_INPUTS_$(step))))

# picture of the cells that the ECO added and removed, into the run records
ECO_MAP_SOURCE ?= commit $(shell git rev-parse --short HEAD)
.PHONY: eco-map
eco-map: runs/eco_cells.png
runs/eco_cells.png: scripts/eco_map.py scripts/layout_units.py $(FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_SYNTH)
	$(KLAYOUT_PYTHON) scripts/eco_map.py --start $(FINAL_DEF) --def $(ECO_FINAL_DEF) --netlist $(ECO_SYNTH) \
	    --out $@ --title "cells added and removed by the ECO, $(ECO_MAP_SOURCE)"

# layout pictures of the ECO's final DEF, and the small one for the README
ECO_PICTURES := $(ECO_BUILD)/pictures
.PHONY: eco-pictures
eco-pictures: doc/layout_1_1.png
$(ECO_PICTURES)/$(FLOW_TOP)_small.png: $(ECO_FINAL_DEF) scripts/picture.tcl
	$(call eco_logged,PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_OUT=$(ECO_PICTURES)/$(FLOW_TOP) \
	    $(PICTURE_TOOL) scripts/picture.tcl,pictures)
doc/layout_1_1.png: $(ECO_PICTURES)/$(FLOW_TOP)_small.png
	cp $< $@
