# Checks, drop-in comparison, integration tables and pictures of release 1.2

ifndef OUTLINE_BUILD
include flow/outline.mk
endif

# The views themselves are written by make outline-handoff, the first layout's rules in the release's folders.
OUTLINE_FINAL := $(OUTLINE_BUILD)/final
OUTLINE_FINAL_DEF := $(OUTLINE_FINAL)/$(FLOW_TOP).def
OUTLINE_FINAL_DB := $(OUTLINE_FINAL)/$(FLOW_TOP).odb
OUTLINE_REPORTS := $(OUTLINE_BUILD)/reports
OUTLINE_LOGS := $(OUTLINE_BUILD)/logs
OUTLINE_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_outline
OUTLINE_LIMITS := signoff/$(TOP).limits.toml

# Project checks of the patched copy and of the final layout. Each runs even when an earlier one fails,
# and the target fails if any of them did.
OUTLINE_CHECKS := outline-model outline-units outline-bench-4state outline-scan-shift outline-xprop \
    outline-xprop-netlist outline-slvt outline-clock outline-straps outline-gds-layers outline-handoff-gds-layers \
    outline-floorplan outline-tech outline-equiv-final outline-equiv-fma-final outline-equiv-registers-final \
    outline-drop-in
OUTLINE_CHECK_STATUS := $(OUTLINE_BUILD)/checks.status
OUTLINE_CHECK_VARIABLES = CHECK_DEF=$(OUTLINE_FINAL_DEF) CHECK_CHAINS=$(OUTLINE_BUILD)/scan_chains.tsv \
    SCAN_OUT=$(OUTLINE_BUILD)/scan_final XPROP_OUT=$(OUTLINE_BUILD)/xprop_final TECH_LEF=$(OUTLINE_BUILD)/tech/tech7.lef
.PHONY: outline-checks $(OUTLINE_CHECKS)

outline-checks:
	rm -f $(OUTLINE_CHECK_STATUS)
	for check in $(OUTLINE_CHECKS); do \
	  echo "outline-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(OUTLINE_CHECK_STATUS); \
	done
	@cat $(OUTLINE_CHECK_STATUS)
	! grep -qv ' 0$$' $(OUTLINE_CHECK_STATUS)

# model self-tests and the unit benches of the changed modules, each in the copy
outline-model: $(OUTLINE_DESIGN)
	$(PYTHON) $(OUTLINE_SRC)/tests/model/run_all.py

outline-units: $(OUTLINE_DESIGN)
	bash $(OUTLINE_SRC)/tests/unit/input/run.sh
	bash $(OUTLINE_SRC)/tests/unit/walker/run.sh
	$(PYTHON) $(OUTLINE_SRC)/tests/unit/output/run.py

# every testbench run in the four-state simulator too
outline-bench-4state: $(OUTLINE_DESIGN)
	$(PYTHON) scripts/bench_4state.py --design $(OUTLINE_DESIGN) --out $(OUTLINE_BUILD)/bench_4state

# shift through every chain, and the four-state reset run, on the netlist of the final DEF
outline-scan-shift outline-xprop-netlist: outline-%: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory $* $(OUTLINE_VARIABLES) $(OUTLINE_CHECK_VARIABLES)

# four-state reset run on the RTL and the macros' models
outline-xprop: $(OUTLINE_DESIGN)
	mkdir -p $(OUTLINE_BUILD)/xprop_final
	printf '%s\n' $(OUTLINE_RTL) $(sort $(wildcard $(OUTLINE_SRC)/sim/models/*.v)) > $(OUTLINE_BUILD)/xprop_final/rtl.f
	$(PYTHON) scripts/xprop.py --files $(OUTLINE_BUILD)/xprop_final/rtl.f --out $(OUTLINE_BUILD)/xprop_final/rtl

outline-slvt:
	$(PYTHON) scripts/slvt_share.py $(OUTLINE_FINAL_DEF)

# insertion delay and skew at SS on the extracted wires, as the final stage reports them
outline-clock: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory final $(OUTLINE_VARIABLES)
	head -8 $(OUTLINE_REPORTS)/clock_final.rpt

outline-straps:
	FLOW_BUILD=$(OUTLINE_BUILD) STRAP_DB=$(OUTLINE_FINAL_DB) $(call run_pnr,scripts/strap_share.tcl)

# no shape above M7 in the final GDS and in the copy that is handed over
outline-gds-layers: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory $(OUTLINE_REPORTS)/gds_layers.ok $(OUTLINE_VARIABLES)
outline-handoff-gds-layers: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory $(OUTLINE_REPORTS)/handoff_gds_layers.ok $(OUTLINE_VARIABLES)

# outline, macros, pins and chains of the settings folders, on the final DEF
outline-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(OUTLINE_BUILD) --limits $(OUTLINE_LIMITS) --settings flow/settings \
	    --settings $(OUTLINE_SETTINGS) --placed $(OUTLINE_FINAL_DEF)

outline-tech:
	$(PYTHON) scripts/check_tech7.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(OUTLINE_BUILD)/tech/tech7.lef \
	    --also $(OUTLINE_BUILD)/tech/setRC.tcl $(OUTLINE_BUILD)/tech/make_tracks.tcl $(OUTLINE_BUILD)/tech/routing_layers.tcl

# equivalence of the final netlist and the RTL, of its FMA units register by register, and of every
# register of the whole netlist
outline-equiv-final: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory equiv $(OUTLINE_VARIABLES) EQUIV_BUILD=$(OUTLINE_BUILD)/equiv_final \
	    EQUIV_DB=$(OUTLINE_FINAL_DB)
outline-equiv-fma-final: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory equiv-fma $(OUTLINE_VARIABLES) EQUIV_BUILD=$(OUTLINE_BUILD)/equiv_final \
	    EQUIV_FMA_NETLIST=$(OUTLINE_FINAL)/$(FLOW_TOP).v
outline-equiv-registers-final: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory equiv-registers $(OUTLINE_VARIABLES) EQUIV_BUILD=$(OUTLINE_BUILD)/equiv_final \
	    EQUIV_DB=$(OUTLINE_FINAL_DB) EQUIV_POINTS="$(wildcard $(OUTLINE_SIGNOFF_OUT)/rtl/points.txt)"

# The release must drop into release 1.1's place: every signal pin of the final DEF where the committed
# pin places of 1.1 have it, and the feed points of the final DEF those of the committed file that
# sign-off reads. The outline is the limits', which the floorplan check holds.
outline-drop-in: scripts/pin_places.py scripts/feed_points.py
	mkdir -p $(OUTLINE_REPORTS)
	$(PYTHON) scripts/pin_places.py $(OUTLINE_FINAL_DEF) --source "release 1.2's final DEF" \
	    --out $(OUTLINE_REPORTS)/pin_places.tsv
	diff <(grep -v '^#' flow/settings/1ghz/pin_places.tsv) <(grep -v '^#' $(OUTLINE_REPORTS)/pin_places.tsv)
	$(PYTHON) scripts/feed_points.py $(OUTLINE_FINAL_DEF) --out $(OUTLINE_REPORTS)/feed_points.toml
	diff signoff/feed_points.toml $(OUTLINE_REPORTS)/feed_points.toml
	@echo "outline-drop-in: pins and feed points of the final DEF are release 1.1's"

# Tables of the release's integration notes from its layout, hand-off models and sign-off folder, then
# their comparison with those of release 1.1 at its release commit.
RELEASE_11_COMMIT := 1a25086
OUTLINE_REPORT_OUT := $(BUILD)/reports_outline
OUTLINE_REPORT_GOALS ?= clock-arrivals port-timing scan-enable top-power pin-table
OUTLINE_DOC := doc/integration_1_2.rst
OUTLINE_PIN_TABLE := doc/pin_table_1_2.rst
OUTLINE_CORE_PERIOD := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(FLOW_SDC))
OUTLINE_REPORT_VARIABLES = $(OUTLINE_VARIABLES) REPORT_OUT=$(OUTLINE_REPORT_OUT) REPORT_DOC=$(OUTLINE_DOC) \
    REPORT_PIN_TABLE=$(OUTLINE_PIN_TABLE) SIGNOFF_OUT=$(OUTLINE_SIGNOFF_OUT) REPORT_CORE_PERIOD=$(OUTLINE_CORE_PERIOD) \
    REPORT_LIMITS=$(OUTLINE_LIMITS) REPORT_PATHS=runs/outline_signoff_paths.rst \
    REPORT_PATHS_TITLE='Worst paths of release 1.2' REPORT_LAYOUT_TARGET='make outline-gds' \
    REPORT_TARGET='make outline-reports'
.PHONY: outline-reports
outline-reports: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory handoff $(OUTLINE_REPORT_GOALS) $(OUTLINE_REPORT_VARIABLES)
	mkdir -p $(OUTLINE_REPORT_OUT)
	git show $(RELEASE_11_COMMIT):doc/integration.rst > $(OUTLINE_REPORT_OUT)/integration_1.1.rst
	git show $(RELEASE_11_COMMIT):doc/pin_table.rst > $(OUTLINE_REPORT_OUT)/pin_table_1.1.rst
	$(PYTHON) scripts/release_compare.py --before $(OUTLINE_REPORT_OUT)/integration_1.1.rst \
	    $(OUTLINE_REPORT_OUT)/pin_table_1.1.rst --after $(OUTLINE_DOC) $(OUTLINE_PIN_TABLE) --names 1.1 1.2 \
	    --doc $(OUTLINE_DOC) --target 'make outline-reports'

# layout pictures of the final DEF, and the small one for the README
.PHONY: outline-pictures
outline-pictures: doc/layout_1_2.png
doc/layout_1_2.png: $(OUTLINE_DESIGN) $(OUTLINE_FINAL_DEF) scripts/picture.tcl
	$(MAKE) --no-print-directory pictures $(OUTLINE_VARIABLES)
	cp $(OUTLINE_BUILD)/pictures/$(FLOW_TOP)_small.png $@

# top-level trial of the release's hand-off views, with release 1.1's top and its 900 MHz core clock
OUTLINE_TRIAL_BUILD := build/trial_outline
.PHONY: outline-trial
outline-trial: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory trial $(OUTLINE_VARIABLES) TRIAL_BUILD=$(OUTLINE_TRIAL_BUILD) \
	    TRIAL_SDC=trial/trial_top.sdc
