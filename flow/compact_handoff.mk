# Checks, abstract comparison, integration tables and trial of the compact outline

ifndef COMPACT_BUILD
include flow/compact.mk
endif
ifndef ECO_HANDOFF_DIR
include flow/eco_handoff.mk
endif

# The views themselves are written by make compact-handoff, the first layout's rules in the compact folders.
COMPACT_FINAL := $(COMPACT_BUILD)/final
COMPACT_FINAL_DEF := $(COMPACT_FINAL)/$(FLOW_TOP).def
COMPACT_FINAL_DB := $(COMPACT_FINAL)/$(FLOW_TOP).odb
COMPACT_REPORTS := $(COMPACT_BUILD)/reports
COMPACT_LOGS := $(COMPACT_BUILD)/logs
COMPACT_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_compact

# Project checks on the final layout. Each runs even when an earlier one fails, and the target
# fails if any of them did.
COMPACT_CHECKS := compact-rtl-same compact-scan-shift compact-xprop compact-xprop-netlist compact-slvt \
    compact-clock compact-straps compact-gds-layers compact-handoff-gds-layers compact-floorplan compact-tech \
    compact-equiv-final compact-equiv-fma-final compact-equiv-registers-final
COMPACT_CHECK_STATUS := $(COMPACT_BUILD)/checks.status
# The netlist of the final DEF goes to folders of its own, because the placed checks of the
# compact layout write theirs to scan/ and xprop/.
COMPACT_CHECK_VARIABLES = CHECK_DEF=$(COMPACT_FINAL_DEF) CHECK_CHAINS=$(COMPACT_BUILD)/scan_chains.tsv \
    SCAN_OUT=$(COMPACT_BUILD)/scan_final XPROP_OUT=$(COMPACT_BUILD)/xprop_final
.PHONY: compact-checks $(COMPACT_CHECKS)

compact-checks:
	rm -f $(COMPACT_CHECK_STATUS)
	for check in $(COMPACT_CHECKS); do \
	  echo "compact-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(COMPACT_CHECK_STATUS); \
	done
	@cat $(COMPACT_CHECK_STATUS)
	! grep -qv ' 0$$' $(COMPACT_CHECK_STATUS)

# The compact outline's sources against release 1.1's patched copy, the design file with its
# folder names exchanged: its function checks are release 1.1's only while they are the same.
compact-rtl-same: $(COMPACT_DESIGN) $(ECO_DESIGN)
	diff -r $(ECO_SRC)/rtl $(COMPACT_SRC)/rtl
	sed 's|$(COMPACT_SRC)/|$(ECO_SRC)/|g' $(COMPACT_DESIGN) | diff $(ECO_DESIGN) -
	@echo "compact-rtl-same: the RTL is release 1.1's byte for byte, and the design file differs only in its folder"

# shift through every chain, and the four-state reset run, on the netlist of the final DEF
compact-scan-shift compact-xprop-netlist: compact-%: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory $* $(COMPACT_VARIABLES) $(COMPACT_CHECK_VARIABLES)

# four-state reset run on the RTL and the macros' models
compact-xprop: $(COMPACT_DESIGN)
	mkdir -p $(COMPACT_BUILD)/xprop_final
	printf '%s\n' $(COMPACT_RTL) $(sort $(wildcard $(COMPACT_SRC)/sim/models/*.v)) > $(COMPACT_BUILD)/xprop_final/rtl.f
	$(PYTHON) scripts/xprop.py --files $(COMPACT_BUILD)/xprop_final/rtl.f --out $(COMPACT_BUILD)/xprop_final/rtl

compact-slvt:
	$(PYTHON) scripts/slvt_share.py $(COMPACT_FINAL_DEF)

# insertion delay and skew at SS on the extracted wires, as the final stage reports them
compact-clock: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory final $(COMPACT_VARIABLES)
	head -8 $(COMPACT_REPORTS)/clock_final.rpt

compact-straps:
	FLOW_BUILD=$(COMPACT_BUILD) STRAP_DB=$(COMPACT_FINAL_DB) $(call run_pnr,scripts/strap_share.tcl)

# no shape above M7 in the final GDS and in the copy that is handed over
compact-gds-layers: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory $(COMPACT_REPORTS)/gds_layers.ok $(COMPACT_VARIABLES)
compact-handoff-gds-layers: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory $(COMPACT_REPORTS)/handoff_gds_layers.ok $(COMPACT_VARIABLES)

# outline, least starting utilization, macros, pins and chains of the compact settings, on the final DEF
compact-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(COMPACT_BUILD) --limits $(COMPACT_LIMITS) --settings flow/settings \
	    --settings $(COMPACT_SETTINGS) --outline $(COMPACT_OUTLINE) --min-utilization $(COMPACT_MIN_UTILIZATION) \
	    --placed $(COMPACT_FINAL_DEF)

compact-tech:
	$(PYTHON) scripts/check_tech7.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(COMPACT_BUILD)/tech/tech7.lef \
	    --also $(COMPACT_BUILD)/tech/setRC.tcl $(COMPACT_BUILD)/tech/make_tracks.tcl $(COMPACT_BUILD)/tech/routing_layers.tcl

# equivalence of the final netlist and the RTL, of its FMA units register by register, and of
# every register of the whole netlist
compact-equiv-final: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory equiv $(COMPACT_VARIABLES) EQUIV_BUILD=$(COMPACT_BUILD)/equiv_final \
	    EQUIV_DB=$(COMPACT_FINAL_DB)
compact-equiv-fma-final: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory equiv-fma $(COMPACT_VARIABLES) EQUIV_BUILD=$(COMPACT_BUILD)/equiv_final \
	    EQUIV_FMA_NETLIST=$(COMPACT_FINAL)/$(FLOW_TOP).v
compact-equiv-registers-final: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory equiv-registers $(COMPACT_VARIABLES) EQUIV_BUILD=$(COMPACT_BUILD)/equiv_final \
	    EQUIV_DB=$(COMPACT_FINAL_DB) EQUIV_POINTS="$(wildcard $(COMPACT_SIGNOFF_OUT)/rtl/points.txt)"

# Compare the abstract and the feed points with those of release 1.1. The outline, the pin and
# strap positions, the obstructions and the feed points are listed; port names, directions,
# layers, edges and the order along each edge must be equal. The feed points of the final DEF
# must also be those of the committed file that sign-off reads.
COMPACT_FEED_POINTS := signoff/feed_points_compact.toml
# Each scan pin stands below the first or last register of its chain, so their order follows the layout.
COMPACT_FREE_PINS := 'scan_*'
.PHONY: compact-abstract-compare compact-abstract-refusal
compact-abstract-compare: compact-handoff $(ECO_HANDOFF_DIR)/$(FLOW_TOP).lef $(ECO_REPORTS)/feed_points.toml \
    scripts/compare_abstract.py scripts/feed_points.py
	mkdir -p $(COMPACT_REPORTS) $(COMPACT_LOGS)
	python3 scripts/feed_points.py $(COMPACT_FINAL_DEF) --out $(COMPACT_REPORTS)/feed_points.toml
	diff $(COMPACT_FEED_POINTS) $(COMPACT_REPORTS)/feed_points.toml
	python3 scripts/compare_abstract.py $(ECO_HANDOFF_DIR)/$(FLOW_TOP).lef $(COMPACT_HANDOFF)/$(FLOW_TOP).lef \
	    --feed-points $(ECO_REPORTS)/feed_points.toml $(COMPACT_REPORTS)/feed_points.toml --new-outline \
	    --free-pins $(COMPACT_FREE_PINS) 2>&1 | tee $(COMPACT_LOGS)/abstract_compare.log; exit $${PIPESTATUS[0]}

# The comparison must refuse a copy of the abstract with two bits of a bus swapped, and one with
# a pin moved to another edge: this target passes only when both refusals are seen.
COMPACT_BAD_ABSTRACTS := $(COMPACT_BUILD)/bad_abstract
compact-abstract-refusal: compact-handoff $(ECO_HANDOFF_DIR)/$(FLOW_TOP).lef $(ECO_REPORTS)/feed_points.toml
	mkdir -p $(COMPACT_BAD_ABSTRACTS) $(COMPACT_REPORTS)
	python3 scripts/feed_points.py $(COMPACT_FINAL_DEF) --out $(COMPACT_REPORTS)/feed_points.toml
	for fault in swap-bits other-edge; do \
	  python3 tests/abstract/bad_abstract.py $(COMPACT_HANDOFF)/$(FLOW_TOP).lef --fault $$fault \
	      --out $(COMPACT_BAD_ABSTRACTS)/$$fault.lef || exit 1; \
	  ! python3 scripts/compare_abstract.py $(ECO_HANDOFF_DIR)/$(FLOW_TOP).lef $(COMPACT_BAD_ABSTRACTS)/$$fault.lef \
	      --feed-points $(ECO_REPORTS)/feed_points.toml $(COMPACT_REPORTS)/feed_points.toml --new-outline \
	      --free-pins $(COMPACT_FREE_PINS) > $(COMPACT_BAD_ABSTRACTS)/$$fault.log 2>&1 || exit 1; \
	  grep "FAIL" $(COMPACT_BAD_ABSTRACTS)/$$fault.log || exit 1; \
	done
	grep -q "FAIL order: west edge: bits of patch_in_data" $(COMPACT_BAD_ABSTRACTS)/swap-bits.log
	grep -q "FAIL edges: pin patch_in_data\[0\] on the west edge before, the east edge after" \
	    $(COMPACT_BAD_ABSTRACTS)/other-edge.log
	@echo "compact-abstract-refusal: both bad abstracts were refused"

# Tables of the integration notes from the compact layout, its hand-off models and its sign-off
# folder, then their comparison with those of release 1.1 at its release commit. A run of the
# sign-off's power and drop checks alone serves the power table; the path record needs the
# whole run, so add paths to the goals only after one.
COMPACT_CORE_PERIOD := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(COMPACT_SDC))
RELEASE_11_COMMIT ?= 1a25086
COMPACT_REPORT_OUT := $(BUILD)/reports_compact
COMPACT_REPORT_GOALS ?= clock-arrivals port-timing scan-enable top-power pin-table
COMPACT_DOC := doc/integration_compact.rst
COMPACT_PIN_TABLE := doc/pin_table_compact.rst
COMPACT_REPORT_VARIABLES = $(COMPACT_VARIABLES) REPORT_OUT=$(COMPACT_REPORT_OUT) REPORT_DOC=$(COMPACT_DOC) \
    REPORT_PIN_TABLE=$(COMPACT_PIN_TABLE) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) REPORT_CORE_PERIOD=$(COMPACT_CORE_PERIOD) \
    REPORT_LIMITS=$(COMPACT_LIMITS) REPORT_PATHS=runs/compact_signoff_paths.rst \
    REPORT_PATHS_TITLE='Worst paths of the compact layout' REPORT_LAYOUT_TARGET='make compact-gds' \
    REPORT_TARGET='make compact-reports'
.PHONY: compact-reports
compact-reports: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory handoff $(COMPACT_REPORT_GOALS) $(COMPACT_REPORT_VARIABLES)
	mkdir -p $(COMPACT_REPORT_OUT)
	git show $(RELEASE_11_COMMIT):doc/integration.rst > $(COMPACT_REPORT_OUT)/integration_1.1.rst
	git show $(RELEASE_11_COMMIT):doc/pin_table.rst > $(COMPACT_REPORT_OUT)/pin_table_1.1.rst
	$(PYTHON) scripts/release_compare.py --before $(COMPACT_REPORT_OUT)/integration_1.1.rst \
	    $(COMPACT_REPORT_OUT)/pin_table_1.1.rst --after $(COMPACT_DOC) $(COMPACT_PIN_TABLE) --names 1.1 3.0 \
	    --doc $(COMPACT_DOC) --target 'make compact-reports'

# top-level trial of the compact hand-off views, with release 1.1's top and its 900 MHz core clock
COMPACT_TRIAL_BUILD := build/trial_compact
.PHONY: compact-trial
compact-trial: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory trial $(COMPACT_VARIABLES) TRIAL_BUILD=$(COMPACT_TRIAL_BUILD) \
	    TRIAL_SDC=trial/trial_top.sdc

# layout pictures of the final DEF, and the small one for the README
.PHONY: compact-pictures
compact-pictures: doc/layout_3_0.png
doc/layout_3_0.png: $(COMPACT_DESIGN) $(COMPACT_FINAL_DEF) scripts/picture.tcl
	$(MAKE) --no-print-directory pictures $(COMPACT_VARIABLES)
	cp $(COMPACT_BUILD)/pictures/$(FLOW_TOP)_small.png $@
