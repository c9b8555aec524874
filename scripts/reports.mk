# Reports on the final layout

ifndef FLOW_FINAL
include flow/backend.mk
endif

REPORT_OUT ?= $(BUILD)/reports
REPORT_SESSIONS := func_SS func_FF shift_SS shift_FF
# commit of the layout that the figures come from; set it where the build is older than the checkout
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
REPORT_INPUTS := $(FINAL_DB) $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_FINAL)/$(FLOW_TOP)_$(corner).spef) \
    $(BACKEND_COMMON)

.PHONY: reports paths clock-arrivals port-timing scan-enable top-power hold-report pin-table

reports: paths clock-arrivals port-timing scan-enable top-power pin-table

# one layout tool session for each mode and corner, with and without the port drivers
define report_session
$(REPORT_OUT)/$(1)_$(2)/summary.txt: scripts/report_timing.tcl $(REPORT_INPUTS)
	$$(call flow_logged,REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_OUT=$(REPORT_OUT) \
	    $$(call run_pnr,scripts/report_timing.tcl),report_$(1)_$(2))
$(REPORT_OUT)/$(1)_$(2)_no_drivers/summary.txt: scripts/report_timing.tcl $(REPORT_INPUTS)
	$$(call flow_logged,REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_OUT=$(REPORT_OUT) REPORT_NO_DRIVERS=1 \
	    $$(call run_pnr,scripts/report_timing.tcl),report_$(1)_$(2)_no_drivers)
endef
$(foreach session,$(REPORT_SESSIONS),$(eval $(call report_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))
REPORT_TIMING := $(foreach session,$(REPORT_SESSIONS),$(REPORT_OUT)/$(session)/summary.txt)

# the same sessions on sign-off's own extraction of the layout, to compare the two
define signoff_spef_session
$(REPORT_OUT)/signoff_spef/$(1)_$(2)/summary.txt: scripts/report_timing.tcl $(SIGNOFF_OUT)/parasitics/$(2).spef $(FINAL_DB)
	$$(call flow_logged,REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_OUT=$(REPORT_OUT)/signoff_spef \
	    REPORT_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef $$(call run_pnr,scripts/report_timing.tcl),report_signoff_spef_$(1)_$(2))
endef
$(foreach session,$(REPORT_SESSIONS),$(eval $(call signoff_spef_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))
SIGNOFF_SPEF_TIMING := $(foreach session,$(REPORT_SESSIONS),$(REPORT_OUT)/signoff_spef/$(session)/summary.txt)

# worst paths and endpoints by unit, into the run records
paths: $(REPORT_TIMING) $(SIGNOFF_SPEF_TIMING) scripts/signoff_paths.py scripts/report_common.py
	$(PYTHON) scripts/signoff_paths.py --report $(REPORT_OUT) --layout-commit $(LAYOUT_COMMIT) \
	    --database $(FINAL_DB) --signoff $(SIGNOFF_OUT)/report.json \
	    --signoff-spef-report $(REPORT_OUT)/signoff_spef --out runs/signoff_paths.rst

# clock arrivals at the registers and macro clock pins
clock-arrivals: $(REPORT_TIMING) $(REPORT_TIMING:/summary.txt=_no_drivers/summary.txt) \
        scripts/clock_arrivals.py scripts/report_common.py
	$(PYTHON) scripts/clock_arrivals.py --report $(REPORT_OUT) --layout-commit $(LAYOUT_COMMIT) \
	    --doc doc/integration.rst

# port timing from the hand-off models, against the block's own timing
port-timing: $(foreach corner,$(HANDOFF_CORNERS),$(REPORT_OUT)/func_$(corner)/summary.txt \
        $(REPORT_OUT)/func_$(corner)_no_drivers/summary.txt $(HANDOFF_DIR)/$(FLOW_TOP)_$(corner).lib) \
        scripts/port_timing.py scripts/report_common.py
	$(PYTHON) scripts/port_timing.py --report $(REPORT_OUT) --models $(HANDOFF_DIR) \
	    --layout-commit $(LAYOUT_COMMIT) --doc doc/integration.rst

# scan enable delay at SS
$(REPORT_OUT)/scan_enable/scan_enable.txt: scripts/scan_enable_delay.tcl $(REPORT_INPUTS)
	$(call flow_logged,REPORT_OUT=$(REPORT_OUT)/scan_enable $(call run_pnr,scripts/scan_enable_delay.tcl),report_scan_enable)

scan-enable: $(REPORT_OUT)/scan_enable/scan_enable.txt scripts/scan_enable.py scripts/report_common.py
	$(PYTHON) scripts/scan_enable.py --report $(REPORT_OUT)/scan_enable --layout-commit $(LAYOUT_COMMIT) \
	    --doc doc/integration.rst

# power of the block at the top level, from the sign-off run's power and drop checks
top-power: scripts/top_power.py scripts/report_common.py
	$(PYTHON) scripts/top_power.py --signoff $(SIGNOFF_OUT) --layout-commit $(LAYOUT_COMMIT) \
	    --doc doc/integration.rst

# hold buffers of the final layout by class, mode and corner
hold-report: $(FLOW_REPORTS)/hold_buffers.rpt
$(FLOW_REPORTS)/hold_buffers.rpt: scripts/hold_buffers.tcl $(REPORT_INPUTS)
	$(call flow_logged,HOLD_REPORT_FILE=$@ $(call run_pnr,scripts/hold_buffers.tcl),hold_buffers) || { rm -f $@; exit 1; }

# pin table of the integration notes, from the final DEF
pin-table: $(FINAL_DEF) scripts/pin_table.py
	python3 scripts/pin_table.py $(FINAL_DEF) --build "make gds at $(LAYOUT_COMMIT)" --out doc/pin_table.rst
