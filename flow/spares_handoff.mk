# Checks, abstract comparison, integration tables and trial of release 3.1's base

ifndef SPARES_BUILD
include flow/spares.mk
endif
ifndef COMPACT_FINAL
include flow/compact_handoff.mk
endif

# The views themselves are written by make spares-handoff, the first layout's rules in the base's folders.
SPARES_FINAL := $(SPARES_BUILD)/final
SPARES_FINAL_DEF := $(SPARES_FINAL)/$(FLOW_TOP).def
SPARES_FINAL_DB := $(SPARES_FINAL)/$(FLOW_TOP).odb
SPARES_REPORTS := $(SPARES_BUILD)/reports
SPARES_LOGS := $(SPARES_BUILD)/logs
SPARES_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_spares
# spare flops, which the layout adds with their data input tied low (flow/spare_cells.tcl)
SPARES_INSERTED := spare_cell_*_flop_*

# Project checks on the final layout. Each runs even when an earlier one fails, and the target
# fails if any of them did.
SPARES_CHECKS := spares-rtl-same spares-scan-shift spares-xprop spares-xprop-netlist spares-slvt spares-clock \
    spares-straps spares-gds-layers spares-handoff-gds-layers spares-floorplan spares-tech spares-equiv-final \
    spares-equiv-fma-final spares-equiv-registers-final spares-spare-figure
SPARES_CHECK_STATUS := $(SPARES_BUILD)/checks.status
# The netlist of the final DEF goes to folders of its own, because the placed checks write theirs
# to scan/ and xprop/. Its script reads release 1.0's technology LEF unless told otherwise, which a
# build folder without 1.0's layout lacks.
SPARES_CHECK_VARIABLES = CHECK_DEF=$(SPARES_FINAL_DEF) CHECK_CHAINS=$(SPARES_BUILD)/scan_chains.tsv \
    SCAN_OUT=$(SPARES_BUILD)/scan_final XPROP_OUT=$(SPARES_BUILD)/xprop_final TECH_LEF=$(SPARES_BUILD)/tech/tech7.lef
.PHONY: spares-checks $(SPARES_CHECKS)

spares-checks:
	rm -f $(SPARES_CHECK_STATUS)
	for check in $(SPARES_CHECKS); do \
	  echo "spares-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(SPARES_CHECK_STATUS); \
	done
	@cat $(SPARES_CHECK_STATUS)
	! grep -qv ' 0$$' $(SPARES_CHECK_STATUS)

# The base's sources against release 1.1's patched copy, the design file with its folder names
# exchanged: the function checks of 1.1 and 3.0 stand for the base only while they are the same.
spares-rtl-same: $(SPARES_DESIGN) $(ECO_DESIGN)
	diff -r $(ECO_SRC)/rtl $(SPARES_SRC)/rtl
	sed 's|$(SPARES_SRC)/|$(ECO_SRC)/|g' $(SPARES_DESIGN) | diff $(ECO_DESIGN) -
	@echo "spares-rtl-same: the RTL is release 1.1's byte for byte, and the design file differs only in its folder"

# Shift through every chain, spare flops included, and the four-state reset run, on the netlist of
# the final DEF. The chain list is the stitching's, which holds the spare flops in their places.
spares-scan-shift spares-xprop-netlist: spares-%: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory $* $(SPARES_VARIABLES) $(SPARES_CHECK_VARIABLES)

# four-state reset run on the RTL and the macros' models
spares-xprop: $(SPARES_DESIGN)
	mkdir -p $(SPARES_BUILD)/xprop_final
	printf '%s\n' $(SPARES_RTL) $(sort $(wildcard $(SPARES_SRC)/sim/models/*.v)) > $(SPARES_BUILD)/xprop_final/rtl.f
	$(PYTHON) scripts/xprop.py --files $(SPARES_BUILD)/xprop_final/rtl.f --out $(SPARES_BUILD)/xprop_final/rtl

spares-slvt:
	$(PYTHON) scripts/slvt_share.py $(SPARES_FINAL_DEF)

# insertion delay and skew at SS on the extracted wires, as the final stage reports them
spares-clock: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory final $(SPARES_VARIABLES)
	head -8 $(SPARES_REPORTS)/clock_final.rpt

spares-straps:
	FLOW_BUILD=$(SPARES_BUILD) STRAP_DB=$(SPARES_FINAL_DB) $(call run_pnr,scripts/strap_share.tcl)

# no shape above M7 in the final GDS and in the copy that is handed over
spares-gds-layers: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory $(SPARES_REPORTS)/gds_layers.ok $(SPARES_VARIABLES)
spares-handoff-gds-layers: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory $(SPARES_REPORTS)/handoff_gds_layers.ok $(SPARES_VARIABLES)

# outline, least starting utilization, macros, pins and chains of both settings folders, on the final DEF
spares-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(SPARES_BUILD) --limits $(COMPACT_LIMITS) --settings flow/settings \
	    $(foreach folder,$(SPARES_SETTINGS),--settings $(folder)) --outline $(COMPACT_OUTLINE) \
	    --min-utilization $(COMPACT_MIN_UTILIZATION) --placed $(SPARES_FINAL_DEF)

spares-tech:
	$(PYTHON) scripts/check_tech7.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SPARES_BUILD)/tech/tech7.lef \
	    --also $(SPARES_BUILD)/tech/setRC.tcl $(SPARES_BUILD)/tech/make_tracks.tcl $(SPARES_BUILD)/tech/routing_layers.tcl

# Equivalence of the final netlist and the RTL, of its FMA units register by register, and of every
# register of the whole netlist. The spare flops have no register in the RTL, so the register proof
# compares their data inputs with 0 instead.
spares-equiv-final: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory equiv $(SPARES_VARIABLES) EQUIV_BUILD=$(SPARES_BUILD)/equiv_final \
	    EQUIV_DB=$(SPARES_FINAL_DB)
spares-equiv-fma-final: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory equiv-fma $(SPARES_VARIABLES) EQUIV_BUILD=$(SPARES_BUILD)/equiv_final \
	    EQUIV_FMA_NETLIST=$(SPARES_FINAL)/$(FLOW_TOP).v
spares-equiv-registers-final: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory equiv-registers $(SPARES_VARIABLES) EQUIV_BUILD=$(SPARES_BUILD)/equiv_final \
	    EQUIV_DB=$(SPARES_FINAL_DB) EQUIV_POINTS="$(wildcard $(SPARES_SIGNOFF_OUT)/rtl/points.txt)" \
	    EQUIV_INSERTED='$(SPARES_INSERTED)'

# Compare the abstract and the feed points with those of release 3.0, whose hand-off folder make
# compact-handoff writes. The base keeps 3.0's outline, so its size must be equal too, and the pin
# and strap positions, obstructions and feed points are listed. Port names, directions, layers,
# edges and the order along each edge must be equal. The feed points of the final DEF must also be
# those of the committed file that sign-off reads.
SPARES_FEED_POINTS := $(COMPACT_FEED_POINTS)
SPARES_FREE_PINS := $(COMPACT_FREE_PINS)
compare_spares_abstract = python3 scripts/compare_abstract.py $(COMPACT_HANDOFF)/$(FLOW_TOP).lef $(1) \
    --feed-points $(SPARES_REPORTS)/feed_points_3_0.toml $(SPARES_REPORTS)/feed_points.toml --new-outline \
    --same-outline --free-pins $(SPARES_FREE_PINS)
.PHONY: spares-abstract-compare spares-abstract-refusal spares-feed-points
spares-feed-points: spares-handoff compact-handoff scripts/feed_points.py
	mkdir -p $(SPARES_REPORTS) $(SPARES_LOGS)
	python3 scripts/feed_points.py $(COMPACT_FINAL_DEF) --out $(SPARES_REPORTS)/feed_points_3_0.toml
	python3 scripts/feed_points.py $(SPARES_FINAL_DEF) --out $(SPARES_REPORTS)/feed_points.toml

spares-abstract-compare: spares-feed-points scripts/compare_abstract.py
	diff $(SPARES_FEED_POINTS) $(SPARES_REPORTS)/feed_points.toml
	$(call compare_spares_abstract,$(SPARES_HANDOFF)/$(FLOW_TOP).lef) 2>&1 | tee $(SPARES_LOGS)/abstract_compare.log; \
	    exit $${PIPESTATUS[0]}

# The comparison must refuse a copy of the abstract with two bits of a bus swapped, one with a pin
# moved to another edge and one a site wider: this target passes only when all three refusals are seen.
SPARES_BAD_ABSTRACTS := $(SPARES_BUILD)/bad_abstract
spares-abstract-refusal: spares-feed-points
	mkdir -p $(SPARES_BAD_ABSTRACTS)
	for fault in swap-bits other-edge; do \
	  python3 tests/abstract/bad_abstract.py $(SPARES_HANDOFF)/$(FLOW_TOP).lef --fault $$fault \
	      --out $(SPARES_BAD_ABSTRACTS)/$$fault.lef || exit 1; \
	done
	perl -pe 's/^(\s*SIZE )([0-9.]+)/$$1 . sprintf("%.3f", $$2 + 0.054)/e' $(SPARES_HANDOFF)/$(FLOW_TOP).lef \
	    > $(SPARES_BAD_ABSTRACTS)/wider.lef
	! cmp -s $(SPARES_HANDOFF)/$(FLOW_TOP).lef $(SPARES_BAD_ABSTRACTS)/wider.lef
	for fault in swap-bits other-edge wider; do \
	  ! $(call compare_spares_abstract,$(SPARES_BAD_ABSTRACTS)/$$fault.lef) > $(SPARES_BAD_ABSTRACTS)/$$fault.log 2>&1 \
	      || exit 1; \
	  grep "FAIL" $(SPARES_BAD_ABSTRACTS)/$$fault.log || exit 1; \
	done
	grep -q "FAIL order: west edge: bits of patch_in_data" $(SPARES_BAD_ABSTRACTS)/swap-bits.log
	grep -q "FAIL edges: pin patch_in_data\[0\] on the west edge before, the east edge after" \
	    $(SPARES_BAD_ABSTRACTS)/other-edge.log
	grep -q "FAIL outline: SIZE" $(SPARES_BAD_ABSTRACTS)/wider.log
	@echo "spares-abstract-refusal: all three bad abstracts were refused"

# Tables of the base's integration notes from its layout, hand-off models and sign-off folder, then
# their comparison with those of release 3.0 at its release commit. A sign-off run of the power and
# drop checks alone serves the power table.
RELEASE_30_COMMIT ?= 59be00c
SPARES_REPORT_OUT := $(BUILD)/reports_spares
SPARES_REPORT_GOALS ?= clock-arrivals port-timing scan-enable top-power pin-table
SPARES_DOC := doc/integration_spares.rst
SPARES_PIN_TABLE := doc/pin_table_spares.rst
SPARES_REPORT_VARIABLES = $(SPARES_VARIABLES) REPORT_OUT=$(SPARES_REPORT_OUT) REPORT_DOC=$(SPARES_DOC) \
    REPORT_PIN_TABLE=$(SPARES_PIN_TABLE) SIGNOFF_OUT=$(SPARES_SIGNOFF_OUT) REPORT_CORE_PERIOD=$(COMPACT_CORE_PERIOD) \
    REPORT_LIMITS=$(COMPACT_LIMITS) REPORT_PATHS=runs/spares_signoff_paths.rst \
    REPORT_PATHS_TITLE='Worst paths of the base of release 3.1' REPORT_LAYOUT_TARGET='make spares-gds' \
    REPORT_TARGET='make spares-reports'
.PHONY: spares-reports
spares-reports: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory handoff $(SPARES_REPORT_GOALS) $(SPARES_REPORT_VARIABLES)
	mkdir -p $(SPARES_REPORT_OUT)
	git show $(RELEASE_30_COMMIT):$(COMPACT_DOC) > $(SPARES_REPORT_OUT)/integration_3.0.rst
	git show $(RELEASE_30_COMMIT):$(COMPACT_PIN_TABLE) > $(SPARES_REPORT_OUT)/pin_table_3.0.rst
	$(PYTHON) scripts/release_compare.py --before $(SPARES_REPORT_OUT)/integration_3.0.rst \
	    $(SPARES_REPORT_OUT)/pin_table_3.0.rst --after $(SPARES_DOC) $(SPARES_PIN_TABLE) --names 3.0 3.1 \
	    --doc $(SPARES_DOC) --target 'make spares-reports'

# top-level trial of the base's hand-off views, with release 1.1's top and its 900 MHz core clock
SPARES_TRIAL_BUILD := build/trial_spares
.PHONY: spares-trial
spares-trial: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory trial $(SPARES_VARIABLES) TRIAL_BUILD=$(SPARES_TRIAL_BUILD) \
	    TRIAL_SDC=trial/trial_top.sdc

# layout pictures of the final DEF, and the small one for the README
.PHONY: spares-pictures
spares-pictures: doc/layout_3_1_base.png
doc/layout_3_1_base.png: $(SPARES_DESIGN) $(SPARES_FINAL_DEF) scripts/picture.tcl
	$(MAKE) --no-print-directory pictures $(SPARES_VARIABLES)
	cp $(SPARES_BUILD)/pictures/$(FLOW_TOP)_small.png $@

# Setup and hold slack of the D pins that release 3.1's change rewires: the triangle port register
# and the core registers, on the final database and its parasitics, each corner in a session of its own.
SPARES_CHANGE_OUT := $(SPARES_REPORTS)/change_paths
SPARES_CHANGE_GROUPS := output u_output.tri_out_data* core u_core_regs.*
.PHONY: spares-change-paths
spares-change-paths: $(SPARES_CHANGE_OUT)/summary.txt
$(SPARES_CHANGE_OUT)/summary.txt: scripts/change_paths.tcl $(SPARES_FINAL_DB) \
    $(foreach corner,$(HANDOFF_CORNERS),$(SPARES_FINAL)/$(FLOW_TOP)_$(corner).spef)
	mkdir -p $(SPARES_CHANGE_OUT)
	for corner in $(HANDOFF_CORNERS); do \
	  FLOW_BUILD=$(SPARES_BUILD) FLOW_SDC=$(COMPACT_SDC) FLOW_SHIFT_SDC=$(COMPACT_SHIFT_SDC) CHANGE_DB=$(SPARES_FINAL_DB) \
	      CHANGE_SPEF=$(SPARES_FINAL)/$(FLOW_TOP)_$$corner.spef CHANGE_CORNER=$$corner \
	      CHANGE_GROUPS='$(SPARES_CHANGE_GROUPS)' CHANGE_OUT=$(SPARES_CHANGE_OUT) \
	      $(call run_pnr,scripts/change_paths.tcl) > $(SPARES_CHANGE_OUT)/$$corner.log 2>&1 \
	      || { tail -20 $(SPARES_CHANGE_OUT)/$$corner.log; exit 1; }; \
	  grep '^change_paths:' $(SPARES_CHANGE_OUT)/$$corner.log; \
	done
	cat $(SPARES_CHANGE_OUT)/worst_*.txt > $@.new && mv $@.new $@
	cat $@
