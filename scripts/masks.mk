# Masks of a metal-only change

ifndef SPARES_BUILD
include flow/spares.mk
endif

METAL_ECO_BUILD ?= build/metal_eco
METAL_ECO_REPORTS := $(METAL_ECO_BUILD)/reports

.PHONY: metal-eco-masks metal-eco-masks-refusal

# Compare the masks of the spare layout and of the change on it, which may touch M1 to M4 and
# V1 to V3 alone.
MASK_BASE_GDS ?= $(SPARES_BUILD)/final/$(FLOW_TOP).gds
MASK_ECO_GDS ?= $(METAL_ECO_BUILD)/final/$(FLOW_TOP).gds
MASK_ALLOW ?= M1 M2 M3 M4 V1 V2 V3
MASK_REPORT ?= $(METAL_ECO_REPORTS)/masks.txt
PLATFORM_LYP := $(FLOW_PLATFORM)/KLayout/asap7.lyp
mask_report = $(KLAYOUT_PYTHON) scripts/mask_report.py $(1) $(2) --tech $(PLATFORM_LYT) --properties $(PLATFORM_LYP) \
    --allow $(MASK_ALLOW) --threads 4 --report $(3)

metal-eco-masks:
	mkdir -p $(dir $(MASK_REPORT))
	$(call mask_report,$(MASK_BASE_GDS),$(MASK_ECO_GDS),$(MASK_REPORT))

# The comparison must refuse a copy of the base with one inverter moved by a site, naming the
# base layers, and one with an extra M5 wire. This target passes only when both refusals are seen.
MASK_REFUSAL := $(METAL_ECO_BUILD)/refusal
metal-eco-masks-refusal:
	mkdir -p $(MASK_REFUSAL)
	for fault in move-cell extra-m5; do \
	  $(KLAYOUT_PYTHON) tests/masks/bad_gds.py $(MASK_BASE_GDS) --fault $$fault --out $(MASK_REFUSAL)/$$fault.gds || exit 1; \
	  ! $(call mask_report,$(MASK_BASE_GDS),$(MASK_REFUSAL)/$$fault.gds,$(MASK_REFUSAL)/$$fault.txt) \
	      > $(MASK_REFUSAL)/$$fault.log 2>&1 || exit 1; \
	  grep "FAIL" $(MASK_REFUSAL)/$$fault.log || exit 1; \
	done
	grep "FAIL masks outside the allowed list differ" $(MASK_REFUSAL)/move-cell.log | grep -w Active | grep -qw GATE
	grep -q "FAIL masks outside the allowed list differ: M5$$" $(MASK_REFUSAL)/extra-m5.log
	rm -f $(MASK_REFUSAL)/*.gds
	@echo "metal-eco-masks-refusal: both bad layouts were refused"
