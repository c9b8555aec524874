# Hand-off checks, integration tables and top-level trial of the 1.0 GHz grade

ifndef GRADE_BUILD
include flow/grade.mk
endif
ifndef OUTLINE_HANDOFF
include flow/outline.mk
endif

# The views themselves are written by make ghz-handoff, the first layout's rules in the grade's folders.
GRADE_REPORTS := $(GRADE_BUILD)/reports
GRADE_LOGS := $(GRADE_BUILD)/logs
GRADE_CORE_PERIOD := $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(GRADE_SDC))

.PHONY: ghz-abstract-compare ghz-reports ghz-trial

# Compare the abstract and the feed points with those of release 1.2. Outline, pins and feed points
# must be equal, and any difference of the obstructions is listed without failing. The feed points of
# the grade are written here, after its hand-off, and compared with the committed file that sign-off
# reads, which release 1.2's drop-in check holds to 1.2's final DEF.
ghz-abstract-compare: ghz-handoff outline-handoff scripts/compare_abstract.py scripts/feed_points.py
	mkdir -p $(GRADE_REPORTS) $(GRADE_LOGS)
	python3 scripts/feed_points.py $(GRADE_BUILD)/final/$(FLOW_TOP).def --out $(GRADE_REPORTS)/feed_points.toml
	python3 scripts/compare_abstract.py $(OUTLINE_HANDOFF)/$(FLOW_TOP).lef $(GRADE_HANDOFF)/$(FLOW_TOP).lef \
	    --feed-points signoff/feed_points.toml $(GRADE_REPORTS)/feed_points.toml --listed obstructions \
	    2>&1 | tee $(GRADE_LOGS)/abstract_compare.log; exit $${PIPESTATUS[0]}

# Tables of the grade's integration notes from its layout, hand-off models and sign-off folder, then
# their comparison with those of release 2.1 at its release commit. The whole sign-off writes
# GRADE_SIGNOFF_OUT; a run of its power and drop checks alone serves the power table too. The path
# record needs the whole run, so add paths to the goals only after one.
RELEASE_21_COMMIT := 519234c
GRADE_REPORT_OUT := $(BUILD)/reports_1ghz
GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_1ghz
GRADE_REPORT_GOALS ?= clock-arrivals port-timing scan-enable top-power pin-table
GRADE_DOC := doc/integration_1ghz.rst
GRADE_PIN_TABLE := doc/pin_table_1ghz.rst
GRADE_REPORT_VARIABLES = $(GRADE_VARIABLES) REPORT_OUT=$(GRADE_REPORT_OUT) REPORT_DOC=$(GRADE_DOC) \
    REPORT_PIN_TABLE=$(GRADE_PIN_TABLE) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) REPORT_CORE_PERIOD=$(GRADE_CORE_PERIOD) \
    REPORT_LIMITS=signoff/$(TOP)_1ghz.limits.toml REPORT_PATHS=runs/ghz_signoff_paths.rst \
    REPORT_PATHS_TITLE='Worst paths of the 1.0 GHz layout' REPORT_LAYOUT_TARGET='make ghz-gds' \
    REPORT_TARGET='make ghz-reports'
ghz-reports: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory handoff $(GRADE_REPORT_GOALS) $(GRADE_REPORT_VARIABLES)
	mkdir -p $(GRADE_REPORT_OUT)
	git show $(RELEASE_21_COMMIT):$(GRADE_DOC) > $(GRADE_REPORT_OUT)/integration_2.1.rst
	git show $(RELEASE_21_COMMIT):$(GRADE_PIN_TABLE) > $(GRADE_REPORT_OUT)/pin_table_2.1.rst
	$(PYTHON) scripts/release_compare.py --before $(GRADE_REPORT_OUT)/integration_2.1.rst \
	    $(GRADE_REPORT_OUT)/pin_table_2.1.rst --after $(GRADE_DOC) $(GRADE_PIN_TABLE) --names 2.1 2.2 \
	    --doc $(GRADE_DOC) --target 'make ghz-reports'

# top-level trial of the grade's hand-off views, with the top's core clock at 1.0 GHz
GRADE_TRIAL_BUILD := build/trial_1ghz
GRADE_TRIAL_SDC := trial/trial_top_1ghz.sdc
ghz-trial: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory trial $(GRADE_VARIABLES) TRIAL_BUILD=$(GRADE_TRIAL_BUILD) TRIAL_SDC=$(GRADE_TRIAL_SDC)
