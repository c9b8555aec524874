# Equivalence of the placed netlist and the RTL

ifndef FLOW_BUILD
include flow/flow.mk
endif

EQUIV_TOOL ?= eqcheck
EQUIV_BUILD ?= build/equiv
EQUIV_RUN := $(EQUIV_BUILD)/run
EQUIV_BAD := $(EQUIV_BUILD)/bad
EQUIV_FMA := $(EQUIV_BUILD)/fma
EQUIV_REGISTERS := $(EQUIV_BUILD)/registers
EQUIV_TOP ?= $(FLOW_TOP)
EQUIV_DESIGN ?= design.json
EQUIV_RTL ?= $(FLOW_RTL)
EQUIV_DB ?= $(FLOW_BUILD)/scan_stitch.odb
EQUIV_STAGES ?= $(FLOW_BUILD)/synth/stages
EQUIV_SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/$(FLOW_TOP).v
EQUIV_FMA_NETLIST ?= $(EQUIV_RUN)/in/$(EQUIV_TOP).v
EQUIV_FMA_RTL ?= $(filter %/pe_fma.sv,$(EQUIV_RTL))
EQUIV_THREADS ?= 4
# The register proof and its self-tests run at eight threads. At four, eqcheck 0.14.0's search for the
# inverted register ended after about 300 s with exit 2 (no answer) on a 15-core Xeon at 2.0 GHz, in
# every run tried there (also at one thread, and with budget_wall_s 3000), where it had found the
# register at frame 207 on the machine before; at eight it found it there. See runs/release_3_1.rst.
EQUIV_REGISTER_THREADS ?= 8
EQUIV_BUDGET_S ?= 1200
EQUIV_FMA_BUDGET_S ?= 3600
EQUIV_POINTS ?=
# flip-flops that the layout adds with a constant data input, such as spares, by instance pattern
EQUIV_INSERTED ?=
EQUIV_INVERT ?= u_evaluator.g_lane[0].u_lane.y_q[3]
EQUIV_CLOCKS ?= $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(EQUIV_DESIGN)"))["clocks"]))')

# Scan is held off and its outputs leave both designs, because the RTL ties scan_out low
# and the chains only exist after stitching.
EQUIV_CONSTANTS ?= scan_en=0
EQUIV_REMOVED_PORTS ?= scan_out

# Reads past the end of the constant buffer and the lane register files are x in the RTL,
# and the netlist may return anything there.
EQUIV_GOLDEN_X ?= dont_care

# slow-corner cells of the three thresholds, then the macros, as in synthesis
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group))) \
    $(foreach macro,fakeram_256x64 fakeram7_64x21 fakeregfile_128x64,$(EQUIV_LIB_DIR)/$(macro).lib)

# The checker refuses paths through symbolic links and inputs in its own folder, so it runs
# in the resolved folder and reads everything from in/ below it.
equiv_real = $$(mkdir -p $(1)/in && realpath $(1))

.PHONY: equiv equiv-bad equiv-fma equiv-registers equiv-clean

equiv: $(EQUIV_DB) $(EQUIV_RUN)/summary.txt
equiv-bad: $(EQUIV_BAD)/summary.txt
equiv-fma: $(EQUIV_FMA)/summary.txt
equiv-registers: $(EQUIV_REGISTERS)/summary.txt
equiv-clean:
	rm -rf $(EQUIV_BUILD)

# reference from the RTL
$(EQUIV_RUN)/in/$(EQUIV_TOP).ref.v: $(EQUIV_RTL) $(EQUIV_DESIGN) tools/equivalence.mk
	work=$(call equiv_real,$(EQUIV_RUN)); \
	$(SYNTH_TOOL) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
	    --findings $$work/in/$(EQUIV_TOP).ref.findings -o $$work/in/$(EQUIV_TOP).ref.v $(EQUIV_RTL)

# netlist of the placed database
$(EQUIV_RUN)/in/$(EQUIV_TOP).placed.v: $(EQUIV_DB) tools/eqcheck_netlist.tcl
	work=$(call equiv_real,$(EQUIV_RUN)); \
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$$work/in/$(EQUIV_TOP).placed.v $(call run_pnr,tools/eqcheck_netlist.tcl)

# synthesis stages, which guide the search
$(EQUIV_RUN)/in/stages/hints.lec: $(EQUIV_SYNTH_NETLIST)
	work=$(call equiv_real,$(EQUIV_RUN)); \
	rm -rf $$work/in/stages && cp -r $(EQUIV_STAGES) $$work/in/stages

# job, and the netlist without the scan outputs
$(EQUIV_RUN)/job.yaml $(EQUIV_RUN)/in/$(EQUIV_TOP).v &: $(EQUIV_RUN)/in/$(EQUIV_TOP).placed.v \
        $(EQUIV_RUN)/in/$(EQUIV_TOP).ref.v $(EQUIV_RUN)/in/stages/hints.lec tools/eqcheck_job.py tools/equivalence.mk
	work=$(call equiv_real,$(EQUIV_RUN)); \
	python3 tools/eqcheck_job.py --workdir $$work --top $(EQUIV_TOP) \
	    --reference $$work/in/$(EQUIV_TOP).ref.v --netlist-in $$work/in/$(EQUIV_TOP).placed.v \
	    --netlist $$work/in/$(EQUIV_TOP).v $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --constant ,$(EQUIV_CONSTANTS)) --hints $$work/in/stages --golden-x $(EQUIV_GOLDEN_X) \
	    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) --job $$work/job.yaml

# Run the check in its folder and keep the exit code. Only exit 0 passes (2 is no answer), and a
# failed run leaves no summary, so that the next call repeats it.
equiv_check = work=$(call equiv_real,$(1)); \
	rm -f $$work/report.json $$work/summary.txt; \
	start=$$(date +%s); \
	( cd $$work && $(EQUIV_TOOL) --config job.yaml ) > $$work/eqcheck.out 2>&1; status=$$?; \
	tail -n 3 $$work/eqcheck.out; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s in $$work"; \
	python3 tools/eqcheck_report.py $$work/report.json --status $$status --expect $(2) --out $$work/summary.txt.new \
	    && mv $$work/summary.txt.new $$work/summary.txt

$(EQUIV_RUN)/summary.txt: $(EQUIV_RUN)/job.yaml $(EQUIV_RUN)/in/$(EQUIV_TOP).v
	$(call equiv_check,$(EQUIV_RUN),0)

# Self-test: one gate of the netlist changed must give exit 1 (not equivalent).
$(EQUIV_BAD)/summary.txt: $(EQUIV_RUN)/job.yaml $(EQUIV_RUN)/in/$(EQUIV_TOP).v tools/eqcheck_mutant.py
	work=$(call equiv_real,$(EQUIV_BAD)); run=$(call equiv_real,$(EQUIV_RUN)); \
	rm -rf $$work/in && mkdir -p $$work/in && \
	cp -al $$run/in/stages $$run/in/$(EQUIV_TOP).ref.v $$run/in/$(EQUIV_TOP).ref.v.boxes $$work/in/ && \
	cp $$run/job.yaml $$work/job.yaml && \
	python3 tools/eqcheck_mutant.py $$run/in/$(EQUIV_TOP).v $$work/in/$(EQUIV_TOP).v
	$(call equiv_check,$(EQUIV_BAD),1)

# Each pe_fma instance is cut from the netlist at its operand registers and compared with the
# RTL of pe_fma, every register brought out as an output on both sides. A gate swapped before
# one partial-product register must then be found.
$(EQUIV_FMA)/summary.txt: $(EQUIV_FMA_NETLIST) $(EQUIV_FMA_RTL) tools/eqcheck_fma.py
	python3 tools/eqcheck_fma.py --netlist $(EQUIV_FMA_NETLIST) --rtl $(EQUIV_FMA_RTL) --work $(EQUIV_FMA) \
	    --threads $(EQUIV_THREADS) --budget $(EQUIV_FMA_BUDGET_S) --summary $@.new && mv $@.new $@

# Every register bit of both designs is brought out as an output, so that each one is a compare
# point from the netlist's own state, and the whole-design job runs on that copy. The same check
# with the data input of one register inverted must fail at that register. The data input of each
# inserted flip-flop is compared with 0, and one of them tied high must fail.
$(EQUIV_REGISTERS)/summary.txt: $(EQUIV_RUN)/job.yaml $(EQUIV_RUN)/in/$(EQUIV_TOP).v tools/eqcheck_registers.py
	python3 tools/eqcheck_registers.py --run $(EQUIV_RUN) --work $(EQUIV_REGISTERS) --budget $(EQUIV_BUDGET_S) \
	    --threads $(EQUIV_REGISTER_THREADS) \
	    $(addprefix --points ,$(EQUIV_POINTS)) --invert '$(EQUIV_INVERT)' \
	    $(foreach pattern,$(EQUIV_INSERTED),--inserted '$(pattern)') --summary $@.new && mv $@.new $@
