# Tool commands

# synthesis: gatesyn, run on its own Tcl script
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# layout: laypnr, which takes OpenROAD's commands, on a fixed thread count so that runs repeat
PNR_TOOL := laypnr
PNR_THREADS := 4
run_pnr = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(1)

# simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Check that every tool is installed
TOOLS := $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# Keep the including file's default goal, because flow/flow.mk includes this file before its own targets.
tools_default_goal := $(.DEFAULT_GOAL)

.PHONY: tools-check
tools-check:
	@missing=; \
	for tool in $(TOOLS); do \
	  if path=$$(command -v $$tool); then \
	    echo "tools: $$tool is $$path"; \
	  else \
	    echo "tools: $$tool is not on PATH"; \
	    missing="$$missing $$tool"; \
	  fi; \
	done; \
	if [ -n "$$missing" ]; then echo "tools: missing:$$missing"; exit 1; fi; \
	echo "tools: all $(words $(TOOLS)) found"

.DEFAULT_GOAL := $(tools_default_goal)
