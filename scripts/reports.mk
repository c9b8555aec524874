# Reports on the final layout

ifndef FLOW_FINAL
include flow/backend.mk
endif

REPORT_OUT ?= $(BUILD)/reports
REPORT_SESSIONS := func_SS func_FF shift_SS shift_FF
# commit of the layout that the figures come from; set it where the build is older than the checkout
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)

# Layout, models and documents of the figures, release 1.0's unless given. The sessions read the
# database, parasitics and technology of REPORT_BUILD. The integration notes give the tables of
# release 1.1 (make eco-reports), so those of 1.0 go into a copy of the notes.
REPORT_BUILD ?= $(FLOW_BUILD)
REPORT_FINAL ?= $(FLOW_FINAL)
REPORT_DB = $(REPORT_FINAL)/$(FLOW_TOP).odb
REPORT_DEF = $(REPORT_FINAL)/$(FLOW_TOP).def
REPORT_MODELS ?= $(HANDOFF_DIR)
REPORT_DOC ?= $(REPORT_OUT)/integration.rst
REPORT_PIN_TABLE ?= $(REPORT_OUT)/pin_table.rst
REPORT_PATHS ?= runs/signoff_paths.rst
REPORT_PATHS_TITLE ?= Worst paths of the final layout
REPORT_LAYOUT_TARGET ?= make gds
REPORT_TARGET ?=
REPORT_INPUTS = $(REPORT_DB) $(foreach corner,$(HANDOFF_CORNERS),$(REPORT_FINAL)/$(FLOW_TOP)_$(corner).spef) \
    $(BACKEND_COMMON)
run_report_pnr = FLOW_BUILD=$(REPORT_BUILD) $(call run_pnr,$(1))
# the make target that the generated text names
report_target = $(or $(REPORT_TARGET),make $(1))

.PHONY: reports paths clock-arrivals port-timing scan-enable top-power hold-report pin-table

reports: paths clock-arrivals port-timing scan-enable top-power pin-table

$(REPORT_OUT)/integration.rst: doc/integration.rst
	mkdir -p $(@D)
	cp $< $@

# one layout tool session for each mode and corner, with and without the port drivers
define report_session
$(REPORT_OUT)/$(1)_$(2)/summary.txt: scripts/report_timing.tcl $(REPORT_INPUTS)
	$$(call flow_logged,REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_OUT=$(REPORT_OUT) \
	    $$(call run_report_pnr,scripts/report_timing.tcl),report_$(1)_$(2))
$(REPORT_OUT)/$(1)_$(2)_no_drivers/summary.txt: scripts/report_timing.tcl $(REPORT_INPUTS)
	$$(call flow_logged,REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_OUT=$(REPORT_OUT) REPORT_NO_DRIVERS=1 \
	    $$(call run_report_pnr,scripts/report_timing.tcl),report_$(1)_$(2)_no_drivers)
endef
$(foreach session,$(REPORT_SESSIONS),$(eval $(call report_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))
REPORT_TIMING := $(foreach session,$(REPORT_SESSIONS),$(REPORT_OUT)/$(session)/summary.txt)

# the same sessions on sign-off's own extraction of the layout, to compare the two
define signoff_spef_session
$(REPORT_OUT)/signoff_spef/$(1)_$(2)/summary.txt: scripts/report_timing.tcl $(SIGNOFF_OUT)/parasitics/$(2).spef $(REPORT_DB)
	$$(call flow_logged,REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_OUT=$(REPORT_OUT)/signoff_spef \
	    REPORT_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef $$(call run_report_pnr,scripts/report_timing.tcl),report_signoff_spef_$(1)_$(2))
endef
$(foreach session,$(REPORT_SESSIONS),$(eval $(call signoff_spef_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))
SIGNOFF_SPEF_TIMING := $(foreach session,$(REPORT_SESSIONS),$(REPORT_OUT)/signoff_spef/$(session)/summary.txt)

# worst paths and endpoints by unit, into the run records
paths: $(REPORT_TIMING) $(SIGNOFF_SPEF_TIMING) scripts/signoff_paths.py scripts/report_common.py
	$(PYTHON) scripts/signoff_paths.py --report $(REPORT_OUT) --layout-commit $(LAYOUT_COMMIT) \
	    --database $(REPORT_DB) --signoff $(SIGNOFF_OUT)/report.json --target '$(call report_target,paths)' \
	    --title '$(REPORT_PATHS_TITLE)' \
	    --signoff-spef-report $(REPORT_OUT)/signoff_spef --out $(REPORT_PATHS)

# clock arrivals at the registers and macro clock pins
clock-arrivals: $(REPORT_DOC) $(REPORT_TIMING) $(REPORT_TIMING:/summary.txt=_no_drivers/summary.txt) \
        scripts/clock_arrivals.py scripts/report_common.py
	$(PYTHON) scripts/clock_arrivals.py --report $(REPORT_OUT) --layout-commit $(LAYOUT_COMMIT) \
	    --target '$(call report_target,clock-arrivals)' --doc $(REPORT_DOC)

# Port timing from the hand-off models, against the block's own timing. A grade passes its own core
# clock period, which is also the reset pins' bound.
REPORT_CORE_PERIOD ?= 1111
port-timing: $(REPORT_DOC) $(foreach corner,$(HANDOFF_CORNERS),$(REPORT_OUT)/func_$(corner)/summary.txt \
        $(REPORT_OUT)/func_$(corner)_no_drivers/summary.txt $(REPORT_MODELS)/$(FLOW_TOP)_$(corner).lib) \
        scripts/port_timing.py scripts/report_common.py
	$(PYTHON) scripts/port_timing.py --report $(REPORT_OUT) --models $(REPORT_MODELS) \
	    --layout-commit $(LAYOUT_COMMIT) --target '$(call report_target,port-timing)' --doc $(REPORT_DOC) \
	    --core-period $(REPORT_CORE_PERIOD)

# scan enable delay at SS
$(REPORT_OUT)/scan_enable/scan_enable.txt: scripts/scan_enable_delay.tcl $(REPORT_INPUTS)
	$(call flow_logged,REPORT_OUT=$(REPORT_OUT)/scan_enable $(call run_report_pnr,scripts/scan_enable_delay.tcl),report_scan_enable)

scan-enable: $(REPORT_DOC) $(REPORT_OUT)/scan_enable/scan_enable.txt scripts/scan_enable.py scripts/report_common.py
	$(PYTHON) scripts/scan_enable.py --report $(REPORT_OUT)/scan_enable --layout-commit $(LAYOUT_COMMIT) \
	    --target '$(call report_target,scan-enable)' --doc $(REPORT_DOC)

# power of the block at the top level, from the sign-off run's power and drop checks
REPORT_LIMITS ?= signoff/$(TOP).limits.toml
top-power: $(REPORT_DOC) scripts/top_power.py scripts/report_common.py
	$(PYTHON) scripts/top_power.py --signoff $(SIGNOFF_OUT) --layout-commit $(LAYOUT_COMMIT) \
	    --target '$(call report_target,top-power)' --doc $(REPORT_DOC) --limits $(REPORT_LIMITS)

# hold buffers of the final layout by class, mode and corner
hold-report: $(FLOW_REPORTS)/hold_buffers.rpt
$(FLOW_REPORTS)/hold_buffers.rpt: scripts/hold_buffers.tcl $(REPORT_INPUTS)
	$(call flow_logged,HOLD_REPORT_FILE=$@ $(call run_pnr,scripts/hold_buffers.tcl),hold_buffers) || { rm -f $@; exit 1; }

# pin table of the integration notes, from the final DEF
pin-table: $(REPORT_DEF) scripts/pin_table.py
	python3 scripts/pin_table.py $(REPORT_DEF) --build "$(REPORT_LAYOUT_TARGET) at $(LAYOUT_COMMIT)" --out $(REPORT_PIN_TABLE)

# worst setup paths of the core clock broken down into data, clock, credit, setup, uncertainty
# and derate, after placement (ideal clocks) and on the final layout (extracted wires)
BREAKDOWN_OUT := $(FLOW_BUILD)/breakdown
BREAKDOWN_COUNT ?= 200
.PHONY: breakdown
breakdown: $(BREAKDOWN_OUT)/placed.rst $(BREAKDOWN_OUT)/final.rst
$(BREAKDOWN_OUT)/placed.rst: $(PLACED_DEF) scripts/path_breakdown.tcl scripts/path_breakdown.py $(FLOW_COMMON)
	$(call flow_logged,BREAKDOWN_DB=$(FLOW_BUILD)/scan_stitch.odb BREAKDOWN_OUT=$(BREAKDOWN_OUT)/placed \
	    BREAKDOWN_COUNT=$(BREAKDOWN_COUNT) $(call run_pnr,scripts/path_breakdown.tcl),breakdown_placed)
	$(PYTHON) scripts/path_breakdown.py $(BREAKDOWN_OUT)/placed --title "After placement, ideal clocks" --out $@
$(BREAKDOWN_OUT)/final.rst: $(FINAL_VIEWS) scripts/path_breakdown.tcl scripts/path_breakdown.py $(BACKEND_COMMON)
	$(call flow_logged,BREAKDOWN_DB=$(FINAL_DB) BREAKDOWN_SPEF=$(FLOW_FINAL)/$(FLOW_TOP)_SS.spef \
	    BREAKDOWN_OUT=$(BREAKDOWN_OUT)/final BREAKDOWN_COUNT=$(BREAKDOWN_COUNT) \
	    $(call run_pnr,scripts/path_breakdown.tcl),breakdown_final)
	$(PYTHON) scripts/path_breakdown.py $(BREAKDOWN_OUT)/final --title "Final layout, extracted wires" --out $@

# Arcs and timing that the scan-enable case changes on the final layout, each corner in a session of
# its own. TIMER_HOOK names a file of timer settings that every session reads after the constraints.
SCAN_ARCS_OUT ?= $(FLOW_REPORTS)/scan_enable_arcs
TIMER_HOOK ?=
export TIMER_HOOK
.PHONY: scan-enable-arcs
scan-enable-arcs: $(SCAN_ARCS_OUT)/summary.txt
$(SCAN_ARCS_OUT)/summary.txt: scripts/scan_enable_arcs.tcl scripts/scan_enable_arcs.py $(REPORT_INPUTS) $(TIMER_HOOK)
	$(call flow_logged,REPORT_CORNER=SS REPORT_OUT=$(SCAN_ARCS_OUT) $(call run_report_pnr,scripts/scan_enable_arcs.tcl),scan_enable_arcs_SS)
	$(call flow_logged,REPORT_CORNER=FF REPORT_OUT=$(SCAN_ARCS_OUT) $(call run_report_pnr,scripts/scan_enable_arcs.tcl),scan_enable_arcs_FF)
	$(PYTHON) scripts/scan_enable_arcs.py --report $(SCAN_ARCS_OUT) --out $@ \
	    --label "$(REPORT_DB), $(LAYOUT_COMMIT)$(if $(TIMER_HOOK), with $(TIMER_HOOK))"
