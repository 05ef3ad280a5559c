# ------------------------------------------------------------------------------
# sim_tools.mk  Simulator commands of the simulation scripts
# ------------------------------------------------------------------------------
# sim/sim.mk names only the variables set here.

SIM_THREADS ?= 4

# Poppy compiles and runs in one step, in four states, with registers from X.
# Files without a timescale (netlists, cells) take SIM_PRECISION.
SIM_PRECISION ?= 1ps
SIM_RUN      = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/$(SIM_PRECISION)
SIM_TOP      = --top
SIM_DEFINE   = +define+
SIM_FILELIST = -F

# Gate level: the kit's specify blocks are left out, so the cells have no
# delay but the one that sim/kit_cells.sh gives the flop outputs
SIM_GATES    = -nospecify

# ------------------------------------------------------------------------------
# Annotated gate level
# ------------------------------------------------------------------------------
# $(call SIM_ANNOTATE,SIDE,SCOPE,SDF,REPORT) times every cell and wire under
# SCOPE from one side (min or max) of the SDF's triples, the wires into the
# block's output ports included. Negative check limits act, a violation turns
# the cell's output to X, and each violation is a row of REPORT. The SRAM
# models have no specify block: the simulator times them at their pins from
# the SDF's rows of each macro.
SIM_ANNOTATE     = -sdf_mtm $(1) -sdf $(1):$(2)=$(3) -sdf_port_wires +neg_tchk -tchk_xgen -tchk_report $(4)

# Summary line of an annotation in which every cell was found and every row applied
SIM_SDF_COMPLETE = ^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* parse errors 0;

# Violations in the report, one a line below its header
SIM_CHECK_ROWS   = tail -n +2
