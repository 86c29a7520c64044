# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Synthesis runs the script below with its settings in the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout runs one flow script per call, at a fixed thread count.
LAYOUT_RUN    = $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_THREADS) -exit

# Steps that the router does with commands of its own.
LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)
export LAYOUT_HOOKS
