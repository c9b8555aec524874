# Project checks beyond the sign-off command

ifndef SIM_4STATE
include tools/sim.mk
endif

PYTHON ?= python3
CHECKS_BUILD ?= build

# layout under test: the stitched DEF and the chain list written by the stitching
FLOW_BUILD ?= $(CHECKS_BUILD)/flow
CHECK_DEF ?= $(FLOW_BUILD)/scan_stitch.def
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_chains.tsv
SCAN_OUT ?= $(CHECKS_BUILD)/scan
CHECK_NETLIST ?= $(SCAN_OUT)/stitched.v
XPROP_OUT ?= $(CHECKS_BUILD)/xprop
XPROP_DESIGN ?= design.json
SLVT_DESIGN ?= $(CHECK_DEF)

.PHONY: own-checks xprop xprop-netlist scan-shift slvt

own-checks: xprop xprop-netlist scan-shift slvt

# four-state reset run on the RTL of the design file
xprop:
	$(PYTHON) scripts/xprop.py --design $(XPROP_DESIGN) --out $(XPROP_OUT)/rtl

# the same on the netlist of the layout, in functional mode
xprop-netlist: $(CHECK_NETLIST)
	$(PYTHON) scripts/xprop.py --netlist $(CHECK_NETLIST) --out $(XPROP_OUT)/netlist

# shift through every chain of the stitched layout
scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(SCAN_OUT)

$(SCAN_OUT)/stitched.v: $(CHECK_DEF)
	$(PYTHON) scripts/scan_shift.py --def $(CHECK_DEF) --out $(SCAN_OUT) --netlist-only

slvt:
	$(PYTHON) scripts/slvt_share.py $(SLVT_DESIGN)
