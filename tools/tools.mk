# Tool commands

# Threads and cores for every tool run
THREADS ?= 6
CPUS ?= 0-5
PIN := taskset -c $(CPUS)

# Synthesis: $(call SYNTH,LEVEL,OUTPUT_DIR)
SYNTH = $(PIN) gatesyn --run-record $(2)/synth.run.json tools/synth.tcl $(1) $(2)
SYNTH_SUMMARY = grep -E "^Note: \[FLOW-04[06]\]" $(1) || true

# Place and route: $(call PNR,SCRIPT,LOG)
PNR = $(PIN) laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# Clock tree options of the router's own, passed to clock_tree_synthesis
# The bound on skew keeps the registers on port paths near the mean arrival
# that the port budgets count from.
CTS_ARGS := -max_skew 30

# Equivalence: $(call EQUIV,LEVEL,BUILD_DIR,NETLIST,LIBERTY FILES)
EQUIV = $(PIN) tools/equiv.sh $(1) $(2) $(3) $(4)

# Simulation
SIM = poppy sim

# Simulation of the scan shift and reset checks
# $(SIM_CHECK) FILE_LIST TOP SEED, read by the check scripts from the
# environment
SIM_CHECK = $(PIN) tools/sim_check.sh

# Patch cones on spare cells: the command that scripts/eco_patch.py runs,
# with {top}, {source}, {out} and {cells} filled in
MAP_CONE = $(PIN) gatesyn tools/map_cone.tcl {top} {source} {out} {cells}
