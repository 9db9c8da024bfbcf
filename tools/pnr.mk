# Place and route tool

PNR_EXE ?= $(PNR_TOOL)
PNR = $(PNR_EXE) -threads $(NUM_CORES) -no_splash -exit

# Run one layout stage: $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR) -log $(2) $(1)
