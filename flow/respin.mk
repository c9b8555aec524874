# Release 3.2: release 3.1's sources with the slot and reset mend, laid out anew on the compact outline with
# the spare cell groups of release 3.1's base. It runs the first layout's stages with the base's settings:
# make respin-TARGET runs TARGET of the first layout (place, cts, route, final, gds, handoff and the rest).

ifndef SPARES_BUILD
include flow/spares.mk
endif

RESPIN_BUILD := build/respin
RESPIN_SRC := $(RESPIN_BUILD)/src
RESPIN_DESIGN := $(RESPIN_SRC)/design.json
RESPIN_PATCHES := eco/shared_edge.patch eco/winding.patch eco/retire_reset.patch
RESPIN_SETTINGS := $(SPARES_SETTINGS) flow/settings/respin
RESPIN_CONFIG := signoff/patch_evaluator_respin.toml
RESPIN_HANDOFF := build/handoff_respin
RESPIN_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(RESPIN_DESIGN) 2>/dev/null)

# What the release's runs of the first layout's targets are given: the base's, in its own folders. The
# outline is release 3.0's, which the specification keeps for a netlist that synthesizes smaller (The
# compact outline, Outline), so the floorplan check holds the outline and reports the starting
# utilization without the least figure of 3.0's derivation.
RESPIN_VARIABLES = $(COMPACT_VARIABLES) FLOW_BUILD=$(RESPIN_BUILD) FLOW_SETTINGS="$(RESPIN_SETTINGS)" \
    FLOW_RTL="$(RESPIN_RTL)" HANDOFF_DIR=$(RESPIN_HANDOFF) EQUIV_BUILD=$(RESPIN_BUILD)/equiv \
    EQUIV_DESIGN=$(RESPIN_DESIGN) SCAN_OUT=$(RESPIN_BUILD)/scan XPROP_OUT=$(RESPIN_BUILD)/xprop \
    CONFIG=$(RESPIN_CONFIG) PICTURE_DIR=$(RESPIN_BUILD)/pictures SIGNOFF_DIR=$(RESPIN_BUILD)/signoff \
    XPROP_DESIGN=$(RESPIN_DESIGN) IR_DIR=$(BUILD)/signoff/$(TOP)_respin/ir FLOW_MIN_UTILIZATION=

.PHONY: respin-src

# Copy the sources and apply the three patches in order.
# The copy is made again only when the content of a source or patch changes.
RESPIN_INPUTS_src := flow/eco/sources.py $(RESPIN_PATCHES) \
    $(shell find rtl model tb tests sim design.json -type f -not -name '*.pyc' -not -path '*/__pycache__/*' \
    -not -path '*/obj_dir/*' | sort)
respin-src: $(RESPIN_DESIGN)
$(RESPIN_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RESPIN_INPUTS_src) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(RESPIN_DESIGN): $(RESPIN_BUILD)/src.sum
	python3 flow/eco/sources.py --out $(RESPIN_SRC) $(RESPIN_PATCHES)

# every other target of the first layout, on the release
respin-%: $(RESPIN_DESIGN)
	$(MAKE) --no-print-directory $* $(RESPIN_VARIABLES)
