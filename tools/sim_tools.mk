# ------------------------------------------------------------------------------
# sim_tools.mk  Simulator commands of the simulation scripts
# ------------------------------------------------------------------------------
# sim/sim.mk names only the variables set here.

SIM_THREADS ?= 4

# Poppy compiles and runs in one step, in four states, with registers from X
SIM_RUN      = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_TOP      = --top
SIM_DEFINE   = +define+
SIM_FILELIST = -F

# Gate level: the kit's specify blocks are left out, so the cells have no
# delay but the one that sim/kit_cells.sh gives the flop outputs
SIM_GATES    = -nospecify
