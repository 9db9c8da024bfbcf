# Place and route tool

PNR_EXE ?= $(PNR_TOOL)
PNR = $(PNR_EXE) -threads $(NUM_CORES) -no_splash -exit

# Run one layout stage: $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR) -log $(2) $(1)

# The tool's trial commands, for stages that route in rounds and take a round back
export PNR_TRIAL_HOOKS = tools/pnr_trial.tcl
