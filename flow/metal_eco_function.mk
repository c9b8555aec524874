# Function checks of release 3.1, the winding control

METAL_ECO_BUILD := build/metal_eco
METAL_ECO_SRC := $(METAL_ECO_BUILD)/src
METAL_ECO_DESIGN := $(METAL_ECO_SRC)/design.json
METAL_ECO_PATCHES := eco/shared_edge.patch eco/winding.patch
METAL_ECO_CONFIG := signoff/patch_evaluator_metal_eco.toml
METAL_ECO_JOBS := 4

.PHONY: metal-eco-src metal-eco-model metal-eco-units metal-eco-bench-4state metal-eco-bench metal-eco-coverage metal-eco-mutants \
    metal-eco-function metal-eco-function-clean

metal-eco-src: $(METAL_ECO_DESIGN)

# the copy and the checks' folders only, since the layout of the change shares the build folder
metal-eco-function-clean:
	rm -rf $(METAL_ECO_SRC) $(METAL_ECO_BUILD)/src.sum $(METAL_ECO_BUILD)/bench_4state $(METAL_ECO_BUILD)/signoff_* \
	    $(METAL_ECO_STATUS)

# Copy the sources and apply release 1.1's patch, then the winding patch, as release 1.1's step does.
# The copy is made again only when the content of a source or patch changes.
METAL_ECO_INPUTS_src := flow/eco/sources.py $(METAL_ECO_PATCHES) \
    $(shell find rtl model tb tests sim design.json -type f -not -name '*.pyc' -not -path '*/__pycache__/*' \
    -not -path '*/obj_dir/*' | sort)
$(METAL_ECO_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_ECO_INPUTS_src) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(METAL_ECO_DESIGN): $(METAL_ECO_BUILD)/src.sum
	python3 flow/eco/sources.py --out $(METAL_ECO_SRC) $(METAL_ECO_PATCHES)

# model self-tests and the unit benches of the changed modules, each in the copy
metal-eco-model: $(METAL_ECO_DESIGN)
	$(PYTHON) $(METAL_ECO_SRC)/tests/model/run_all.py

metal-eco-units: $(METAL_ECO_DESIGN)
	$(PYTHON) $(METAL_ECO_SRC)/tests/unit/output/run.py
	bash $(METAL_ECO_SRC)/tests/unit/ring/run.sh

# every testbench run in the four-state simulator too
metal-eco-bench-4state: $(METAL_ECO_DESIGN)
	$(PYTHON) scripts/bench_4state.py --design $(METAL_ECO_DESIGN) --out $(METAL_ECO_BUILD)/bench_4state

# The sign-off command's function checks on the copy, each into its own folder, since a run empties its folder.
metal-eco-bench: $(METAL_ECO_DESIGN)
	$(SIGNOFF) run $(METAL_ECO_CONFIG) --only lock,design,bench -j $(METAL_ECO_JOBS) --out $(METAL_ECO_BUILD)/signoff_bench

metal-eco-coverage: $(METAL_ECO_DESIGN)
	$(SIGNOFF) run $(METAL_ECO_CONFIG) --only lock,design,bench,coverage -j $(METAL_ECO_JOBS) \
	    --out $(METAL_ECO_BUILD)/signoff_coverage

metal-eco-mutants: $(METAL_ECO_DESIGN)
	$(SIGNOFF) run $(METAL_ECO_CONFIG) --only lock,design,bench,mutants -j $(METAL_ECO_JOBS) \
	    --out $(METAL_ECO_BUILD)/signoff_mutants

# Every check runs even when an earlier one fails, and the target fails if any of them did.
METAL_ECO_CHECKS := metal-eco-model metal-eco-units metal-eco-bench-4state metal-eco-bench metal-eco-coverage metal-eco-mutants
METAL_ECO_STATUS := $(METAL_ECO_BUILD)/function.status

metal-eco-function: $(METAL_ECO_DESIGN)
	rm -f $(METAL_ECO_STATUS)
	for check in $(METAL_ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(METAL_ECO_STATUS); \
	done
	@cat $(METAL_ECO_STATUS)
	! grep -qv ' 0$$' $(METAL_ECO_STATUS)
