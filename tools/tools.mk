# Tool commands

THREADS ?= 8

# Synthesis, by the script beside this file
SYNTH = gatesyn tools/synth.tcl

# Place and route, on OpenROAD Tcl scripts
PNR = PNR_HOOKS=tools/hooks laypnr -threads $(THREADS) -no_init -no_splash -exit

# Simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck

# Every testbench run in the four-state simulator
SIM_BENCH = bash tools/sim_bench.sh

# The project's own netlist and test simulations
SIM_NETLIST = bash tools/sim_netlist.sh
