# ============================================================================
# tools.mk : commands of the installed EDA tools
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_TOOL     := gatesyn
PNR_TOOL       := laypnr
SIM_TOOL       := poppy
EQUIV_TOOL     := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The script reads its inputs from the environment (SYNTH_*), see synth.tcl.
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# One batch session for each stage script. FLOW_HOOKS names the folder of
# tool settings that the stage scripts source where they exist.
FLOW_HOOKS     := tools/hooks
PNR_RUN         = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
# Part of every build step's content stamp, so that a new tool rebuilds
SYNTH_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION    := $(shell $(PNR_TOOL) -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM_RUN         = $(SIM_TOOL) sim
# Routed netlists run in zero delay with the kit's cell models
SIM_NETLIST     = $(SIM_RUN) -nospecify --threads $(THREADS)
# Unit benches, $(1) threads, $(2) the seed of the simulator's random numbers
SIM_SEEDED      = $(SIM_RUN) --threads $(1) --seed $(2)
# Bench built once as a program for many runs, one simulation thread each.
# $(1) build jobs, $(2) build folder, which holds the program as bench
SIM_PROGRAM     = $(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps --threads 1 \
                  --build-jobs $(1) --Mdir $(2) -o bench \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
EQUIV_RUN       = $(EQUIV_TOOL) --config

export FLOW_HOOKS

# Equivalence of a flow netlist with the RTL, scan held off
EQUIV_SCRIPT   := tools/equiv.sh
