# GATE-LEVEL SIMULATION
# The gate-level checks fill in the file list, the bench's top module, the
# folder of their generated includes and the level's define. Timing is left
# out: the netlists run with zero delay from an all-x start.
GATE_SIM_THREADS ?= 3
GATE_SIM_COMMAND ?= $(SIM) sim -nospecify --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) -f {files} --top {top} +incdir+{include} +define+{define}
export GATE_SIM_COMMAND
