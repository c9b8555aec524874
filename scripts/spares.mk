# Spare cells

ifndef FINAL_DEF
include flow/backend.mk
endif

SPARES_BUILD ?= build/spares
SPARE_REPORTS := $(SPARES_BUILD)/reports

# layout with spare cells, and the LEFs that give the cell sizes
SPARE_DEF ?= $(SPARES_BUILD)/final/$(FLOW_TOP).def
SPARE_LEFS ?= $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram7_64x21 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
# the floorplan stage's report, whose synthesized cell area gives the starting utilization
SPARE_FLOORPLAN ?= $(SPARES_BUILD)/reports/floorplan.txt
SPARE_REACH ?= 20
SPARE_OUTPUT_GROUPS ?= 7
SPARE_CORE_GROUPS ?= 2
SPARE_OPTIONS = --lef $(SPARE_LEFS) --reach $(SPARE_REACH) --output-groups $(SPARE_OUTPUT_GROUPS) \
    --core-groups $(SPARE_CORE_GROUPS)

.PHONY: spares-test-def spares-spare-figure spares-spare-refusal

# spare groups, utilization, reach and the map
spares-spare-figure:
	mkdir -p $(SPARE_REPORTS)
	$(KLAYOUT_PYTHON) scripts/spare_report.py $(SPARE_DEF) $(SPARE_OPTIONS) --floorplan $(SPARE_FLOORPLAN) \
	    --report $(SPARE_REPORTS)/spare_report.txt --map $(SPARE_REPORTS)/spare_map.png \
	    --title "spare groups of $(SPARE_DEF)"

# The report must refuse the layout with the groups of a box in the south half taken out, which
# leaves rows beyond the reach. This target passes only when that refusal is seen.
SPARE_DROP_BOX ?= 60 30 140 80
SPARE_REFUSAL := $(SPARES_BUILD)/refusal
spares-spare-refusal:
	mkdir -p $(SPARE_REFUSAL)
	python3 tests/spares/drop_groups.py $(SPARE_DEF) --box $(SPARE_DROP_BOX) --out $(SPARE_REFUSAL)/no_groups.def
	! python3 scripts/spare_report.py $(SPARE_REFUSAL)/no_groups.def $(SPARE_OPTIONS) \
	    --report $(SPARE_REFUSAL)/spare_report.txt > $(SPARE_REFUSAL)/spare_report.log 2>&1
	cat $(SPARE_REFUSAL)/spare_report.log
	grep -q "FAIL reach" $(SPARE_REFUSAL)/spare_report.log
	@echo "spares-spare-refusal: the report refused the layout without the groups in $(SPARE_DROP_BOX)"

# Test layout: release 3.0's final DEF with groups on a staggered 15 um grid and a few more around
# the triangle port and core registers. The spares overlap placed cells, so it serves the report alone.
SPARE_TEST_BASE ?= build/compact/final/$(FLOW_TOP).def
SPARE_TEST_DEF ?= build/spares_test/$(FLOW_TOP).def
spares-test-def:
	mkdir -p $(dir $(SPARE_TEST_DEF))
	python3 tests/spares/spare_def.py $(SPARE_TEST_BASE) --lef $(SPARE_LEFS) --pitch 15 \
	    --cluster 'u_output.tri_out_data*' 5 14 --cluster 'u_core_regs.*' 2 6 --out $(SPARE_TEST_DEF)
