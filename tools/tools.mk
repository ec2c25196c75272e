# Tool commands

THREADS ?= 8

# Synthesis, by the script beside this file
SYNTH = gatesyn tools/synth.tcl

# Place and route, on OpenROAD Tcl scripts
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit

# Simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck

# Every testbench run in the four-state simulator
SIM_BENCH = bash tools/sim_bench.sh
