# Patch evaluator build

SHELL    := /bin/bash
PYTHON   ?= python3
BUILD    ?= build
TOP      := patch_evaluator
CONFIG   := signoff/$(TOP).toml
SIGNOFF  ?= signoff
# output folder of bench, mutants and early
SIGNOFF_DIR ?= $(BUILD)/signoff

.PHONY: all test ci model unit lint bench mutants early check-floorplan signoff handoff clean

all: outline-handoff ghz-handoff respin-handoff

# Tool commands, the flow stages and the project's own checks
include tools/tools.mk
include flow/flow.mk
-include flow/backend.mk
-include scripts/pictures.mk
-include tools/equivalence.mk
-include scripts/checks.mk
-include scripts/reports.mk
-include flow/eco.mk
-include flow/eco_handoff.mk
-include flow/outline.mk
-include flow/outline_handoff.mk
-include flow/grade.mk
-include flow/grade_handoff.mk
-include flow/compact.mk
-include flow/compact_handoff.mk
-include flow/spares.mk
-include flow/spares_handoff.mk
-include flow/respin.mk
-include flow/respin_handoff.mk
-include scripts/spares.mk

# Reference model self-tests
model:
	$(PYTHON) tests/model/run_all.py

# Unit benches
unit:
	bash tests/unit/run_all.sh

# RTL lint
lint:
	verilator --lint-only -Wno-fatal -Wall --top-module $(TOP) $(FLOW_RTL) sim/models/*.v

# Top-level testbench, RTL only
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/mutants

# Constraint and tap checks on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j 8 --out $(SIGNOFF_DIR)/early

check-floorplan: place
	$(check_floorplan)

# Continuous integration
ci:
	bash .ci/run

# Full sign-off from a clean checkout: the sign-off command, then the project's own checks on the final layout.
# Every step runs even when an earlier one fails, and the target fails if any of them did.
SIGNOFF_STATUS := $(BUILD)/signoff/status
# extra options of the whole run, such as --record or --release
SIGNOFF_OPTIONS ?=

ECO_CONFIG := signoff/$(TOP)_eco.toml

# Every delivered release's layout is built first, two flows side by side at their pinned thread counts.
# The sign-off runs then follow one at a time, in the order of the releases, while the project's own checks of every release run beside them in one
# sequence of their own, so that no two runs of one release's steps meet.
SIGNOFF_CHECK_STATUS := $(BUILD)/signoff/checks_status
SIGNOFF_CONFIGS := 1.2:$(OUTLINE_CONFIG) 2.2:$(GRADE_CONFIG) 3.2:$(RESPIN_CONFIG)
signoff:
	mkdir -p $(BUILD)/signoff
	$(MAKE) -j 2 outline-gds ghz-gds respin-gds; echo "layouts $$?" > $(SIGNOFF_STATUS)
	{ \
	  $(MAKE) outline-checks; echo "1.2 checks $$?"; \
	  $(MAKE) ghz-checks; echo "2.2 checks $$?"; \
	  $(MAKE) ghz-abstract-compare; echo "2.2 abstract-compare $$?"; \
	  $(MAKE) respin-checks; echo "3.2 checks $$?"; \
	  $(MAKE) respin-feed-points-check; echo "3.2 feed-points $$?"; \
	} > $(SIGNOFF_CHECK_STATUS).log 2>&1 & checks=$$!; \
	for entry in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $${entry#*:} -j 8 $(SIGNOFF_OPTIONS); echo "$${entry%%:*} signoff $$?" >> $(SIGNOFF_STATUS); \
	done; \
	wait $$checks; grep -E '^[0-9.]+ [a-z-]+ [0-9]+$$' $(SIGNOFF_CHECK_STATUS).log >> $(SIGNOFF_STATUS)
	cat $(SIGNOFF_STATUS)
	test "$$(wc -l < $(SIGNOFF_STATUS))" = 9
	! grep -qv ' 0$$' $(SIGNOFF_STATUS)

clean:
	rm -rf $(BUILD)/*
