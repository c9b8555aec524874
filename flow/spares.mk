# Release 3.1's base: the compact outline's layout of release 1.1's sources with spare cell groups over
# the rows. It runs the first layout's stages with the compact outline's settings and then its own:
# make spares-TARGET runs TARGET of the first layout (place, cts, route, final, gds, handoff and the rest).

ifndef COMPACT_BUILD
include flow/compact.mk
endif

SPARES_BUILD := build/spares
SPARES_SRC := $(SPARES_BUILD)/src
SPARES_DESIGN := $(SPARES_SRC)/design.json
SPARES_SETTINGS := $(COMPACT_SETTINGS) flow/settings/spares
SPARES_CONFIG := signoff/patch_evaluator_spares.toml
SPARES_HANDOFF := build/handoff_spares
SPARES_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(SPARES_DESIGN) 2>/dev/null)

# what the base's runs of the first layout's targets are given: the compact outline's, in its own folders
SPARES_VARIABLES = $(COMPACT_VARIABLES) FLOW_BUILD=$(SPARES_BUILD) FLOW_SETTINGS="$(SPARES_SETTINGS)" \
    FLOW_RTL="$(SPARES_RTL)" HANDOFF_DIR=$(SPARES_HANDOFF) EQUIV_BUILD=$(SPARES_BUILD)/equiv \
    EQUIV_DESIGN=$(SPARES_DESIGN) SCAN_OUT=$(SPARES_BUILD)/scan XPROP_OUT=$(SPARES_BUILD)/xprop \
    CONFIG=$(SPARES_CONFIG) PICTURE_DIR=$(SPARES_BUILD)/pictures SIGNOFF_DIR=$(SPARES_BUILD)/signoff \
    XPROP_DESIGN=$(SPARES_DESIGN) IR_DIR=$(BUILD)/signoff/$(TOP)_spares/ir

.PHONY: spares-src

# Copy the sources and apply release 1.1's patch, as for the compact outline.
spares-src: $(SPARES_DESIGN)
$(SPARES_BUILD)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(COMPACT_INPUTS_src) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SPARES_DESIGN): $(SPARES_BUILD)/src.sum
	python3 flow/eco/sources.py --out $(SPARES_SRC) $(COMPACT_PATCHES)

# every other target of the first layout, on the base
spares-%: $(SPARES_DESIGN)
	$(MAKE) --no-print-directory $* $(SPARES_VARIABLES)
