# Synthesis of the top-level trial: gatesyn by flags, the block kept as a black box and timed
# by its hand-off model, which is read last
# $(call run_trial_synth,TOP,LIBERTY FILES,BLACK BOX,SDC,NETLIST,SOURCES)
run_trial_synth = gatesyn --top $(1) $(foreach lib,$(2),--lib $(lib)) --blackbox $(3) --same-polarity \
    --sdc $(4) --threads 4 -o $(5) $(6)

# the router's own check for opens, dead ends and loops, sourced by trial/connections.tcl
TRIAL_WIRING_HOOK := tools/trial_wiring.tcl
