# Release 1.2: release 1.1's sources with the slot and reset mend, laid out anew on the requirements'
# outline with 1.1's pins and feed points. It runs the first layout's stages in its own folders:
# make outline-TARGET runs TARGET of the first layout (synth, place, cts, route, final, gds, handoff
# and the rest) on the release.

OUTLINE_BUILD := build/outline
OUTLINE_SRC := $(OUTLINE_BUILD)/src
OUTLINE_DESIGN := $(OUTLINE_SRC)/design.json
OUTLINE_PATCHES := eco/shared_edge.patch eco/retire_reset_1_1.patch
OUTLINE_SETTINGS := flow/settings/outline
OUTLINE_CONFIG := signoff/patch_evaluator_outline.toml
OUTLINE_HANDOFF := build/handoff_outline
OUTLINE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(OUTLINE_DESIGN) 2>/dev/null)

# what the release's runs of the first layout's targets are given
OUTLINE_VARIABLES = FLOW_BUILD=$(OUTLINE_BUILD) FLOW_SETTINGS=$(OUTLINE_SETTINGS) FLOW_RTL="$(OUTLINE_RTL)" \
    HANDOFF_DIR=$(OUTLINE_HANDOFF) EQUIV_BUILD=$(OUTLINE_BUILD)/equiv EQUIV_DESIGN=$(OUTLINE_DESIGN) \
    SCAN_OUT=$(OUTLINE_BUILD)/scan XPROP_OUT=$(OUTLINE_BUILD)/xprop CONFIG=$(OUTLINE_CONFIG) \
    PICTURE_DIR=$(OUTLINE_BUILD)/pictures SIGNOFF_DIR=$(OUTLINE_BUILD)/signoff XPROP_DESIGN=$(OUTLINE_DESIGN) \
    IR_DIR=$(BUILD)/signoff/$(TOP)_outline/ir

.PHONY: outline-src

# Copy the sources and apply both patches in order.
# The copy is made again only when the content of a source or patch changes.
OUTLINE_INPUTS_src := flow/eco/sources.py $(OUTLINE_PATCHES) \
    $(shell find rtl model tb tests sim design.json -type f -not -name '*.pyc' -not -path '*/__pycache__/*' \
    -not -path '*/obj_dir/*' | sort)
outline-src: $(OUTLINE_DESIGN)
$(OUTLINE_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(OUTLINE_INPUTS_src) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(OUTLINE_DESIGN): $(OUTLINE_BUILD)/src.sum
	python3 flow/eco/sources.py --out $(OUTLINE_SRC) $(OUTLINE_PATCHES)

# every other target of the first layout, on the release
outline-%: $(OUTLINE_DESIGN)
	$(MAKE) --no-print-directory $* $(OUTLINE_VARIABLES)
