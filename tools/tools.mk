# Tool commands

SYNTH_THREADS := 4
PNR_THREADS := 4

# Synthesis
synthesize = gatesyn tools/synth.tcl

# Router
export FLOW_HOOKS := tools/hooks

pnr = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit -log $(1) $(2)
