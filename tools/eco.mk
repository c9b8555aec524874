# Tool commands of the functional change

ifndef EQUIV_LIBS
include tools/equivalence.mk
endif

# eqcheck finds the points that the changed RTL alters between the two synthesized netlists, in
# rounds, and proves every other point equal. Registers that only one netlist has are cut out,
# and each point found to differ is opened in both designs before the next round. The scan enable
# stays free, so that a point that differs only in scan mode is found too.
# $(call run_change_proof,OLD NETLIST,NEW NETLIST,LEF FILES,WORK FOLDER,OUTPUT)
CHANGE_PROOF_SCRIPT := tools/eqcheck_changes.py
CHANGE_PROOF_BUDGET_S ?= 1200
run_change_proof = python3 $(CHANGE_PROOF_SCRIPT) --old $(1) --new $(2) --top $(EQUIV_TOP) --lef $(3) \
    --lib $(EQUIV_LIBS) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
    --threads $(EQUIV_THREADS) --budget $(CHANGE_PROOF_BUDGET_S) --workdir $(4) --out $(5)

# laypnr's setup repair also moves placed cells, those of the routed layout too, for shorter wires
# and along late paths. -skip_cell_moves keeps them where they stand, so that only the change's own
# cells and buffers move.
PNR_ECO_SETUP_OPTIONS := -skip_cell_moves
export ECO_SETUP_TOOL_OPTIONS := $(PNR_ECO_SETUP_OPTIONS)
