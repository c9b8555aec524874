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

all: handoff eco-handoff ghz-handoff compact-handoff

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
-include flow/grade.mk
-include flow/grade_handoff.mk
-include flow/compact.mk
-include flow/compact_handoff.mk
-include flow/spares.mk
-include flow/spares_handoff.mk
-include flow/metal_eco.mk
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

# Release 1.0 first, then the ECO of release 1.1 on its routed database, the 1.0 GHz grade of
# release 2.0 and the compact outline of release 3.0, one sign-off run at a time. The compact
# steps stay in this one sequence, because two compact runs side by side both rewrite its sources.
signoff: gds
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_OPTIONS); echo "1.0 signoff $$?" > $(SIGNOFF_STATUS)
	$(MAKE) own-checks CHECK_DEF=$(FINAL_DEF); echo "1.0 own-checks $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) flow-check; echo "1.0 flow-check $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) final; echo "1.0 clock-report $$?" >> $(SIGNOFF_STATUS)
	python3 scripts/check_floorplan.py $(FLOW_BUILD); echo "1.0 floorplan $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) eco; echo "1.1 eco $$?" >> $(SIGNOFF_STATUS)
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 $(SIGNOFF_OPTIONS); echo "1.1 signoff $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) eco-checks; echo "1.1 eco-checks $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) ghz-gds; echo "2.0 layout $$?" >> $(SIGNOFF_STATUS)
	$(SIGNOFF) run $(GRADE_CONFIG) -j 8 $(SIGNOFF_OPTIONS); echo "2.0 signoff $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) ghz-checks; echo "2.0 checks $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) ghz-abstract-compare; echo "2.0 abstract-compare $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) compact-gds; echo "3.0 layout $$?" >> $(SIGNOFF_STATUS)
	$(SIGNOFF) run $(COMPACT_CONFIG) -j 8 $(SIGNOFF_OPTIONS); echo "3.0 signoff $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) compact-checks; echo "3.0 checks $$?" >> $(SIGNOFF_STATUS)
	$(MAKE) compact-abstract-compare; echo "3.0 abstract-compare $$?" >> $(SIGNOFF_STATUS)
	cat $(SIGNOFF_STATUS)
	! grep -qv ' 0$$' $(SIGNOFF_STATUS)

clean:
	rm -rf $(BUILD)/*
