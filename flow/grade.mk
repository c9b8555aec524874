# The 1.0 GHz grade (release 2.2): a new layout of release 1.2's function with core_clk at 1.000 ns,
# on the same outline, pins and feed points. Its sources are release 1.2's with the grade's own patch,
# and it runs the first layout's stages with its own constraints, settings and build folder:
# make ghz-TARGET runs TARGET of the first layout (synth, place, cts, route, final, gds, handoff,
# own-checks and the rest) on the grade.

GRADE_BUILD := build/ghz
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_PATCH := grade/1ghz.patch
GRADE_BASE_PATCHES := eco/shared_edge.patch eco/retire_reset_1_1.patch
GRADE_SDC := constraints/patch_evaluator_1ghz_func.sdc
GRADE_SHIFT_SDC := constraints/patch_evaluator_1ghz_shift.sdc
GRADE_SETTINGS := flow/settings/1ghz
GRADE_CONFIG := signoff/patch_evaluator_1ghz.toml
GRADE_LIMITS := signoff/patch_evaluator_1ghz.limits.toml
GRADE_HANDOFF := build/handoff_1ghz
GRADE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(GRADE_DESIGN) 2>/dev/null)

# what the grade's runs of the first layout's targets are given
GRADE_VARIABLES = FLOW_BUILD=$(GRADE_BUILD) FLOW_SDC=$(GRADE_SDC) FLOW_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
    FLOW_SETTINGS=$(GRADE_SETTINGS) FLOW_RTL="$(GRADE_RTL)" HANDOFF_DIR=$(GRADE_HANDOFF) EQUIV_BUILD=$(GRADE_BUILD)/equiv \
    EQUIV_DESIGN=$(GRADE_DESIGN) SCAN_OUT=$(GRADE_BUILD)/scan XPROP_OUT=$(GRADE_BUILD)/xprop \
    CONFIG=$(GRADE_CONFIG) PICTURE_DIR=$(GRADE_BUILD)/pictures SIGNOFF_DIR=$(GRADE_BUILD)/signoff \
    FLOW_LIMITS=$(GRADE_LIMITS) XPROP_DESIGN=$(GRADE_DESIGN) IR_DIR=$(BUILD)/signoff/$(TOP)_1ghz/ir

.PHONY: ghz-src ghz-src-refusal

# Copy the sources, apply release 1.2's patches and then the grade's, which may change only RTL files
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

# Project checks on the grade's final layout. Each runs even when an earlier one fails, and the
# target fails if any of them did.
GRADE_FINAL := $(GRADE_BUILD)/final
GRADE_FINAL_DEF := $(GRADE_FINAL)/$(FLOW_TOP).def
GRADE_FINAL_DB := $(GRADE_FINAL)/$(FLOW_TOP).odb
GRADE_CHECKS := ghz-rtl-same ghz-bench-4state ghz-bench-4state-netlist ghz-scan-shift ghz-xprop ghz-xprop-netlist ghz-slvt \
    ghz-clock ghz-straps ghz-gds-layers ghz-floorplan ghz-tech ghz-equiv-final ghz-equiv-fma-final \
    ghz-equiv-registers-final
GRADE_CHECK_STATUS := $(GRADE_BUILD)/checks.status
GRADE_CHECK_VARIABLES = CHECK_DEF=$(GRADE_FINAL_DEF) CHECK_CHAINS=$(GRADE_BUILD)/scan_chains.tsv \
    SCAN_OUT=$(GRADE_BUILD)/scan XPROP_OUT=$(GRADE_BUILD)/xprop TECH_LEF=$(GRADE_BUILD)/tech/tech7.lef
.PHONY: ghz-checks $(GRADE_CHECKS)

ghz-checks:
	rm -f $(GRADE_CHECK_STATUS)
	for check in $(GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check; echo "$$check $$?" >> $(GRADE_CHECK_STATUS); \
	done
	@cat $(GRADE_CHECK_STATUS)
	! grep -qv ' 0$$' $(GRADE_CHECK_STATUS)

# The grade's RTL files against release 1.2's patched copy: coverage and mutants of release 1.2 hold
# for the grade only while its patch changes no RTL file.
ghz-rtl-same: $(GRADE_DESIGN) $(OUTLINE_DESIGN)
	diff -r $(OUTLINE_SRC)/rtl $(GRADE_SRC)/rtl && echo "ghz-rtl-same: the grade's RTL is release 1.2's, byte for byte"

# Every run of the locked testbench at 1.000 ns in the four-state simulator, on the grade's RTL and
# on the netlist of its final DEF. These stand in for the sign-off command's testbench runs, whose
# simulator loses a ring clock edge in run reset_core at this period (runs/ring_reset_phase.rst).
ghz-bench-4state: $(GRADE_DESIGN)
	$(PYTHON) scripts/bench_4state.py --design $(GRADE_DESIGN) --out $(GRADE_BUILD)/bench_4state/rtl
ghz-bench-4state-netlist: $(GRADE_DESIGN) ghz-scan-shift
	$(PYTHON) scripts/bench_4state.py --design $(GRADE_DESIGN) --netlist $(GRADE_BUILD)/scan/stitched.v \
	    --out $(GRADE_BUILD)/bench_4state/netlist

# shift through every chain, and the four-state reset run, on the netlist of the final DEF
ghz-scan-shift ghz-xprop-netlist: ghz-%: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $* $(GRADE_CHECK_VARIABLES)

# four-state reset run on the grade's RTL and the macros' models
ghz-xprop: $(GRADE_DESIGN)
	mkdir -p $(GRADE_BUILD)/xprop
	printf '%s\n' $(GRADE_RTL) $(sort $(wildcard $(GRADE_SRC)/sim/models/*.v)) > $(GRADE_BUILD)/xprop/rtl.f
	$(PYTHON) scripts/xprop.py --files $(GRADE_BUILD)/xprop/rtl.f --out $(GRADE_BUILD)/xprop/rtl

ghz-slvt:
	$(PYTHON) scripts/slvt_share.py $(GRADE_FINAL_DEF)

# insertion delay and skew at SS on the extracted wires, as the final stage reports them
ghz-clock: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory final $(GRADE_VARIABLES)
	cat $(GRADE_BUILD)/reports/clock_final.rpt | head -8

ghz-straps:
	FLOW_BUILD=$(GRADE_BUILD) STRAP_DB=$(GRADE_FINAL_DB) $(call run_pnr,scripts/strap_share.tcl)

ghz-gds-layers: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_BUILD)/reports/gds_layers.ok $(GRADE_VARIABLES)

# the frozen outline, macros and pins of the grade's limits, on the final DEF
ghz-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(GRADE_BUILD) --limits signoff/patch_evaluator_1ghz.limits.toml \
	    --placed $(GRADE_FINAL_DEF)

# the seven-layer technology copy of the grade against the kit's
ghz-tech:
	$(PYTHON) scripts/check_tech7.py $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(GRADE_BUILD)/tech/tech7.lef \
	    --also $(GRADE_BUILD)/tech/setRC.tcl $(GRADE_BUILD)/tech/make_tracks.tcl $(GRADE_BUILD)/tech/routing_layers.tcl

# equivalence of the final netlist and the grade's RTL, of its FMA units register by register, and
# of every register of the whole netlist
ghz-equiv-final: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory equiv $(GRADE_VARIABLES) EQUIV_BUILD=$(GRADE_BUILD)/equiv_final \
	    EQUIV_DB=$(GRADE_FINAL_DB)
ghz-equiv-fma-final: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory equiv-fma $(GRADE_VARIABLES) EQUIV_BUILD=$(GRADE_BUILD)/equiv_final \
	    EQUIV_FMA_NETLIST=$(GRADE_FINAL)/$(FLOW_TOP).v
ghz-equiv-registers-final: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory equiv-registers $(GRADE_VARIABLES) EQUIV_BUILD=$(GRADE_BUILD)/equiv_final \
	    EQUIV_DB=$(GRADE_FINAL_DB) EQUIV_POINTS="$(wildcard $(GRADE_SIGNOFF_OUT)/rtl/points.txt)"

# Pin places of the grade, from release 1.1's final DEF; the file is committed with this generator.
.PHONY: ghz-pin-places
ghz-pin-places: $(ECO_FINAL_DEF) scripts/pin_places.py
	$(PYTHON) scripts/pin_places.py $(ECO_FINAL_DEF) --source "release 1.1's final DEF (make eco)" \
	    --out $(GRADE_SETTINGS)/pin_places.tsv

# layout pictures of the grade's final DEF, and the small one for the README
.PHONY: ghz-pictures
ghz-pictures: doc/layout_2_2.png
doc/layout_2_2.png: $(GRADE_DESIGN) $(GRADE_FINAL_DEF) scripts/picture.tcl
	$(MAKE) --no-print-directory pictures $(GRADE_VARIABLES)
	cp $(GRADE_BUILD)/pictures/$(FLOW_TOP)_small.png $@
