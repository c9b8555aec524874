# The 1.0 GHz grade (release 2.0): a new layout of release 1.1's function with core_clk at 1.000 ns,
# on the same outline, pins and feed points. Its sources are release 1.1's with the grade's own patch,
# and it runs the first layout's stages with its own constraints, settings and build folder:
# make ghz-TARGET runs TARGET of the first layout (synth, place, cts, route, final, gds, handoff,
# own-checks and the rest) on the grade.

GRADE_BUILD := build/ghz
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_PATCH := grade/1ghz.patch
GRADE_BASE_PATCHES := eco/shared_edge.patch
GRADE_SDC := constraints/patch_evaluator_1ghz_func.sdc
GRADE_SETTINGS := flow/settings/1ghz
GRADE_CONFIG := signoff/patch_evaluator_1ghz.toml
GRADE_LIMITS := signoff/patch_evaluator_1ghz.limits.toml
GRADE_HANDOFF := build/handoff_1ghz
GRADE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(GRADE_DESIGN) 2>/dev/null)

# what the grade's runs of the first layout's targets are given
GRADE_VARIABLES = FLOW_BUILD=$(GRADE_BUILD) FLOW_SDC=$(GRADE_SDC) FLOW_SETTINGS=$(GRADE_SETTINGS) \
    FLOW_RTL="$(GRADE_RTL)" HANDOFF_DIR=$(GRADE_HANDOFF) EQUIV_BUILD=$(GRADE_BUILD)/equiv \
    EQUIV_DESIGN=$(GRADE_DESIGN) SCAN_OUT=$(GRADE_BUILD)/scan XPROP_OUT=$(GRADE_BUILD)/xprop \
    CONFIG=$(GRADE_CONFIG) PICTURE_DIR=$(GRADE_BUILD)/pictures SIGNOFF_DIR=$(GRADE_BUILD)/signoff \
    FLOW_LIMITS=$(GRADE_LIMITS) XPROP_DESIGN=$(GRADE_DESIGN)

.PHONY: ghz-src ghz-src-refusal

# Copy the sources, apply release 1.1's patch and then the grade's, which may change only RTL files
# and, in the design file, the list of RTL files and the core clock's period.
GRADE_INPUTS_src := flow/grade/sources.py flow/eco/sources.py $(GRADE_BASE_PATCHES) $(GRADE_PATCH) \
    $(shell find rtl model tb tests sim design.json -type f -not -name '*.pyc' -not -path '*/__pycache__/*' \
    -not -path '*/obj_dir/*' | sort)
ghz-src: $(GRADE_DESIGN)
$(GRADE_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(GRADE_INPUTS_src) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(GRADE_DESIGN): $(GRADE_BUILD)/src.sum
	python3 flow/grade/sources.py --out $(GRADE_SRC) --grade $(GRADE_PATCH) $(GRADE_BASE_PATCHES)

# The sources step refuses a grade's patch that touches the testbench: this target passes only
# when that refusal is seen.
GRADE_BAD_PATCH := tests/grade/touches_tb.patch
ghz-src-refusal:
	! python3 flow/grade/sources.py --out $(GRADE_BUILD)/refused --grade $(GRADE_BAD_PATCH) \
	    $(GRADE_BASE_PATCHES) > $(GRADE_BUILD)/refusal.log 2>&1
	cat $(GRADE_BUILD)/refusal.log
	grep -q "touches tb/" $(GRADE_BUILD)/refusal.log
	test ! -e $(GRADE_BUILD)/refused
	@echo "ghz-src-refusal: the sources step refused $(GRADE_BAD_PATCH), as it should"

# every other target of the first layout, on the grade
ghz-%: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $* $(GRADE_VARIABLES)
