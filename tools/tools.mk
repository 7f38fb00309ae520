# Synthesis, layout, simulation, equivalence and the tool check, for the top Makefile
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(TOOLS_DIR)/synth.mk
include $(TOOLS_DIR)/pnr.mk
include $(TOOLS_DIR)/sim.mk
include $(TOOLS_DIR)/eqcheck.mk
include $(TOOLS_DIR)/eco_patch.mk
include $(TOOLS_DIR)/eco.mk
include $(TOOLS_DIR)/installed.mk
