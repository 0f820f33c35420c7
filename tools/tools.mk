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
# Runs are functional, with specify blocks off, because the SRAM models' hold checks fire
# on the zero-delay edges of RTL. SIM_SEED and SIM_THREADS may be given on the command line.
SIM           := poppy
SIM_SEED      ?= 1
SIM_THREADS   ?= 4
SIM_RUN        = $(SIM) sim -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv.sh
EQUIV_RUN      = $(EQUIV_SCRIPT)
