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
