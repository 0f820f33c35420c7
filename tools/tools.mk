# Tool commands, included by the Makefile. The rest of the project names only these variables.

# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= medium
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The router takes OpenROAD's Tcl; a stage script runs in one session and exits.
PNR           := laypnr
PNR_RUN        = $(PNR) -threads $(THREADS) -no_splash -exit
export PNR_HOOKS := tools/pnr.tcl

# SIMULATION
SIM           := poppy
SIM_RUN        = $(SIM) sim

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv.sh
EQUIV_RUN      = $(EQUIV_SCRIPT)
