# The compact outline (release 3.0): release 1.1's sources, with no patch of their own, laid out anew
# at 900 MHz on the outline that a 60% starting utilization gives. It runs the first layout's stages
# with release 1.1's constraint files, its own settings by stage and its own build folder:
# make compact-TARGET runs TARGET of the first layout (synth, place, cts, route, final, gds, handoff,
# own-checks and the rest) on the compact outline.

ifndef ECO_BUILD
include flow/eco.mk
endif

COMPACT_BUILD := build/compact
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_DESIGN := $(COMPACT_SRC)/design.json
COMPACT_PATCHES := eco/shared_edge.patch
COMPACT_SDC := constraints/patch_evaluator_func.sdc
COMPACT_SHIFT_SDC := constraints/patch_evaluator_shift.sdc
COMPACT_SETTINGS := flow/settings/compact
COMPACT_CONFIG := signoff/patch_evaluator_compact.toml
COMPACT_LIMITS := signoff/patch_evaluator_compact.limits.toml
COMPACT_HANDOFF := build/handoff_compact
COMPACT_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(COMPACT_DESIGN) 2>/dev/null)
# least starting utilization of the compact outline, in percent
COMPACT_MIN_UTILIZATION := 60
# die and core of the compact outline, width and height in um, as the specification derives them
COMPACT_OUTLINE := 214.380 133.380 210.060 129.060

# what the compact outline's runs of the first layout's targets are given
COMPACT_VARIABLES = FLOW_BUILD=$(COMPACT_BUILD) FLOW_SDC=$(COMPACT_SDC) FLOW_SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
    FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_RTL="$(COMPACT_RTL)" HANDOFF_DIR=$(COMPACT_HANDOFF) \
    EQUIV_BUILD=$(COMPACT_BUILD)/equiv EQUIV_DESIGN=$(COMPACT_DESIGN) SCAN_OUT=$(COMPACT_BUILD)/scan \
    XPROP_OUT=$(COMPACT_BUILD)/xprop CONFIG=$(COMPACT_CONFIG) PICTURE_DIR=$(COMPACT_BUILD)/pictures \
    SIGNOFF_DIR=$(COMPACT_BUILD)/signoff FLOW_LIMITS=$(COMPACT_LIMITS) XPROP_DESIGN=$(COMPACT_DESIGN) \
    FLOW_MIN_UTILIZATION=$(COMPACT_MIN_UTILIZATION) FLOW_OUTLINE="$(COMPACT_OUTLINE)" \
    IR_DIR=$(BUILD)/signoff/$(TOP)_compact/ir

.PHONY: compact-src

# Copy the sources and apply release 1.1's patch, the same step as release 1.1's.
COMPACT_INPUTS_src := flow/eco/sources.py $(COMPACT_PATCHES) \
    $(shell find rtl model tb tests sim design.json -type f -not -name '*.pyc' -not -path '*/__pycache__/*' \
    -not -path '*/obj_dir/*' | sort)
compact-src: $(COMPACT_DESIGN)
$(COMPACT_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(COMPACT_INPUTS_src) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(COMPACT_DESIGN): $(COMPACT_BUILD)/src.sum
	python3 flow/eco/sources.py --out $(COMPACT_SRC) $(COMPACT_PATCHES)

# Floorplan candidates of the compact outline that were tried and not chosen, each with its own
# settings and build folder: make compact-CANDIDATE-TARGET, for instance compact-two-rows-place (candidate (a), runs/compact_trials.rst).
COMPACT_CANDIDATES := two-rows
$(foreach candidate,$(COMPACT_CANDIDATES),$(eval compact-$(candidate)-%: $$(COMPACT_DESIGN) ; \
    $$(MAKE) --no-print-directory $$* $$(COMPACT_VARIABLES) FLOW_BUILD=$(COMPACT_BUILD)_$(subst -,_,$(candidate)) \
    FLOW_SETTINGS=$(COMPACT_SETTINGS)_$(subst -,_,$(candidate)) \
    PICTURE_DIR=$(COMPACT_BUILD)_$(subst -,_,$(candidate))/pictures))

# every other target of the first layout, on the compact outline
compact-%: $(COMPACT_DESIGN)
	$(MAKE) --no-print-directory $* $(COMPACT_VARIABLES)
