# Checks, abstract comparison, integration tables and pictures of release 3.2

ifndef RESPIN_BUILD
include flow/respin.mk
endif
ifndef SPARES_FINAL
include flow/spares_handoff.mk
endif

# The views themselves are written by make respin-handoff, the first layout's rules in the release's folders.
RESPIN_FINAL := $(RESPIN_BUILD)/final
RESPIN_FINAL_DEF := $(RESPIN_FINAL)/$(FLOW_TOP).def
RESPIN_FINAL_DB := $(RESPIN_FINAL)/$(FLOW_TOP).odb
RESPIN_REPORTS := $(RESPIN_BUILD)/reports
RESPIN_LOGS := $(RESPIN_BUILD)/logs
RESPIN_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_respin

# Project checks of the patched copy and of the final layout. Each runs even when an earlier one fails,
# and the target fails if any of them did.
RESPIN_CHECKS := respin-model respin-units respin-bench-4state respin-scan-shift respin-xprop \
    respin-xprop-netlist respin-slvt respin-clock respin-straps respin-gds-layers respin-handoff-gds-layers \
    respin-floorplan respin-tech respin-equiv-final respin-equiv-fma-final respin-equiv-registers-final \
    respin-spare-figure
RESPIN_CHECK_STATUS := $(RESPIN_BUILD)/checks.status
RESPIN_CHECK_VARIABLES = CHECK_DEF=$(RESPIN_FINAL_DEF) CHECK_CHAINS=$(RESPIN_BUILD)/scan_chains.tsv \
    SCAN_OUT=$(RESPIN_BUILD)/scan_final XPROP_OUT=$(RESPIN_BUILD)/xprop_final TECH_LEF=$(RESPIN_BUILD)/tech/tech7.lef
.PHONY: respin-checks $(RESPIN_CHECKS)

respin-checks:
	rm -f $(RESPIN_CHECK_STATUS)
	for check in $(RESPIN_CHECKS); do \
	  echo "respin-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(RESPIN_CHECK_STATUS); \
	done
	@cat $(RESPIN_CHECK_STATUS)
	! grep -qv ' 0$$' $(RESPIN_CHECK_STATUS)

# model self-tests and the unit benches of the changed modules, each in the copy
respin-model: $(RESPIN_DESIGN)
	$(PYTHON) $(RESPIN_SRC)/tests/model/run_all.py

respin-units: $(RESPIN_DESIGN)
	bash $(RESPIN_SRC)/tests/unit/input/run.sh
	bash $(RESPIN_SRC)/tests/unit/walker/run.sh
	$(PYTHON) $(RESPIN_SRC)/tests/unit/output/run.py

# every testbench run in the four-state simulator too
respin-bench-4state: $(RESPIN_DESIGN)
	$(PYTHON) scripts/bench_4state.py --design $(RESPIN_DESIGN) --out $(RESPIN_BUILD)/bench_4state

# Shift through every chain, spare flops included, and the four-state reset run, on the netlist of
# the final DEF.
respin-scan-shift respin-xprop-netlist: respin-%: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory $* $(RESPIN_VARIABLES) $(RESPIN_CHECK_VARIABLES)

# four-state reset run on the RTL and the macros' models
respin-xprop: $(RESPIN_DESIGN)
	mkdir -p $(RESPIN_BUILD)/xprop_final
	printf '%s\n' $(RESPIN_RTL) $(sort $(wildcard $(RESPIN_SRC)/sim/models/*.v)) > $(RESPIN_BUILD)/xprop_final/rtl.f
	$(PYTHON) scripts/xprop.py --files $(RESPIN_BUILD)/xprop_final/rtl.f --out $(RESPIN_BUILD)/xprop_final/rtl

respin-slvt:
	$(PYTHON) scripts/slvt_share.py $(RESPIN_FINAL_DEF)

# insertion delay and skew at SS on the extracted wires, as the final stage reports them
respin-clock: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory final $(RESPIN_VARIABLES)
	head -8 $(RESPIN_REPORTS)/clock_final.rpt

respin-straps:
	FLOW_BUILD=$(RESPIN_BUILD) STRAP_DB=$(RESPIN_FINAL_DB) $(call run_pnr,scripts/strap_share.tcl)

# no shape above M7 in the final GDS and in the copy that is handed over
respin-gds-layers: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory $(RESPIN_REPORTS)/gds_layers.ok $(RESPIN_VARIABLES)
respin-handoff-gds-layers: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory $(RESPIN_REPORTS)/handoff_gds_layers.ok $(RESPIN_VARIABLES)

# outline, macros, pins and chains of the settings folders, on the final DEF
respin-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(RESPIN_BUILD) --limits $(COMPACT_LIMITS) --settings flow/settings \
	    $(foreach folder,$(RESPIN_SETTINGS),--settings $(folder)) --outline $(COMPACT_OUTLINE) \
	    --placed $(RESPIN_FINAL_DEF)

respin-tech:
	$(PYTHON) scripts/check_tech7.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(RESPIN_BUILD)/tech/tech7.lef \
	    --also $(RESPIN_BUILD)/tech/setRC.tcl $(RESPIN_BUILD)/tech/make_tracks.tcl $(RESPIN_BUILD)/tech/routing_layers.tcl

# Equivalence of the final netlist and the RTL, of its FMA units register by register, and of every
# register of the whole netlist. The spare flops have no register in the RTL, so the register proof
# compares their data inputs with 0 instead.
respin-equiv-final: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory equiv $(RESPIN_VARIABLES) EQUIV_BUILD=$(RESPIN_BUILD)/equiv_final \
	    EQUIV_DB=$(RESPIN_FINAL_DB)
respin-equiv-fma-final: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory equiv-fma $(RESPIN_VARIABLES) EQUIV_BUILD=$(RESPIN_BUILD)/equiv_final \
	    EQUIV_FMA_NETLIST=$(RESPIN_FINAL)/$(FLOW_TOP).v
respin-equiv-registers-final: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory equiv-registers $(RESPIN_VARIABLES) EQUIV_BUILD=$(RESPIN_BUILD)/equiv_final \
	    EQUIV_DB=$(RESPIN_FINAL_DB) EQUIV_POINTS="$(wildcard $(RESPIN_SIGNOFF_OUT)/rtl/points.txt)" \
	    EQUIV_INSERTED='$(SPARES_INSERTED)'

# spare groups, utilization, reach and the map, by the base's report
respin-spare-figure:
	$(MAKE) --no-print-directory spares-spare-figure SPARE_DEF=$(RESPIN_FINAL_DEF) \
	    SPARE_FLOORPLAN=$(RESPIN_REPORTS)/floorplan.txt SPARE_REPORTS=$(RESPIN_REPORTS)

# Compare the abstract and the feed points with those of release 3.1's base, whose hand-off folder
# make spares-handoff writes. The release keeps the base's outline, so its size must be equal too, and
# port names, directions, layers, edges and the order along each edge must be equal. The feed points of
# the final DEF must also be those of the committed file that sign-off reads.
compare_respin_abstract = python3 scripts/compare_abstract.py $(SPARES_HANDOFF)/$(FLOW_TOP).lef $(1) \
    --feed-points $(RESPIN_REPORTS)/feed_points_3_1.toml $(RESPIN_REPORTS)/feed_points.toml --new-outline \
    --same-outline --free-pins $(SPARES_FREE_PINS)
.PHONY: respin-abstract-compare respin-feed-points
respin-feed-points: respin-handoff spares-handoff scripts/feed_points.py
	mkdir -p $(RESPIN_REPORTS) $(RESPIN_LOGS)
	python3 scripts/feed_points.py $(SPARES_FINAL_DEF) --out $(RESPIN_REPORTS)/feed_points_3_1.toml
	python3 scripts/feed_points.py $(RESPIN_FINAL_DEF) --out $(RESPIN_REPORTS)/feed_points.toml

respin-abstract-compare: respin-feed-points scripts/compare_abstract.py
	diff $(SPARES_FEED_POINTS) $(RESPIN_REPORTS)/feed_points.toml
	$(call compare_respin_abstract,$(RESPIN_HANDOFF)/$(FLOW_TOP).lef) 2>&1 | tee $(RESPIN_LOGS)/abstract_compare.log; \
	    exit $${PIPESTATUS[0]}

# The feed points of the final DEF against the committed file that sign-off reads. Outline and pin
# sides are the floorplan check's.
.PHONY: respin-feed-points-check
respin-feed-points-check: scripts/feed_points.py
	mkdir -p $(RESPIN_REPORTS)
	python3 scripts/feed_points.py $(RESPIN_FINAL_DEF) --out $(RESPIN_REPORTS)/feed_points.toml
	diff $(SPARES_FEED_POINTS) $(RESPIN_REPORTS)/feed_points.toml
	@echo "respin-feed-points-check: the feed points of the final DEF are the committed ones"

# Tables of the release's integration notes from its layout, hand-off models and sign-off folder, then
# their comparison with those of release 3.1's base at its release commit.
RELEASE_31_COMMIT ?= d56a107
RESPIN_REPORT_OUT := $(BUILD)/reports_respin
RESPIN_REPORT_GOALS ?= clock-arrivals port-timing scan-enable top-power pin-table
RESPIN_DOC := doc/integration_3_2.rst
RESPIN_PIN_TABLE := doc/pin_table_3_2.rst
RESPIN_REPORT_VARIABLES = $(RESPIN_VARIABLES) REPORT_OUT=$(RESPIN_REPORT_OUT) REPORT_DOC=$(RESPIN_DOC) \
    REPORT_PIN_TABLE=$(RESPIN_PIN_TABLE) SIGNOFF_OUT=$(RESPIN_SIGNOFF_OUT) REPORT_CORE_PERIOD=$(COMPACT_CORE_PERIOD) \
    REPORT_LIMITS=$(COMPACT_LIMITS) REPORT_PATHS=runs/respin_signoff_paths.rst \
    REPORT_PATHS_TITLE='Worst paths of release 3.2' REPORT_LAYOUT_TARGET='make respin-gds' \
    REPORT_TARGET='make respin-reports'
.PHONY: respin-reports
respin-reports: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory handoff $(RESPIN_REPORT_GOALS) $(RESPIN_REPORT_VARIABLES)
	mkdir -p $(RESPIN_REPORT_OUT)
	git show $(RELEASE_31_COMMIT):$(SPARES_DOC) > $(RESPIN_REPORT_OUT)/integration_3.1.rst
	git show $(RELEASE_31_COMMIT):$(SPARES_PIN_TABLE) > $(RESPIN_REPORT_OUT)/pin_table_3.1.rst
	$(PYTHON) scripts/release_compare.py --before $(RESPIN_REPORT_OUT)/integration_3.1.rst \
	    $(RESPIN_REPORT_OUT)/pin_table_3.1.rst --after $(RESPIN_DOC) $(RESPIN_PIN_TABLE) --names 3.1 3.2 \
	    --doc $(RESPIN_DOC) --target 'make respin-reports'

# layout pictures of the final DEF, and the small one for the README
.PHONY: respin-pictures
respin-pictures: doc/layout_3_2.png
doc/layout_3_2.png: $(RESPIN_DESIGN) $(RESPIN_FINAL_DEF) scripts/picture.tcl
	$(MAKE) --no-print-directory pictures $(RESPIN_VARIABLES)
	cp $(RESPIN_BUILD)/pictures/$(FLOW_TOP)_small.png $@

# top-level trial of the release's hand-off views, with release 1.1's top and its 900 MHz core clock
RESPIN_TRIAL_BUILD := build/trial_respin
.PHONY: respin-trial
respin-trial: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory trial $(RESPIN_VARIABLES) TRIAL_BUILD=$(RESPIN_TRIAL_BUILD) \
	    TRIAL_SDC=trial/trial_top.sdc
