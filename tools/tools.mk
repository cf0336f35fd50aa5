# Tool commands

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 4

# Place and route
PNR ?= laypnr
PNR_FLAGS = -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_THREADS ?= 4
# Options of the router's own, one file a block, which the flow sources after the block's settings
export PNR_OPTIONS_DIR := $(CURDIR)/tools/pnr

# Simulation and equivalence
SIM ?= poppy
LEC ?= eqcheck

# Run a layout script: $(call pnr,SCRIPT,LOG)
pnr = $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# Run synthesis with the settings in the environment: $(call synth,LOG)
synth = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
