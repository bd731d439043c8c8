# ==========================================================================
# config_2.mk: layout flow settings of release 2.0
# ==========================================================================

# Release 2.0 is laid out again on the floorplan of release 1.0, which 1.1
# and 1.2 kept: outline, pins and macros come from the same scripts. Its
# netlist is the checkout's RTL, and its spare cells are placed with the
# logic.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/v2/synth/fkf.v

# ==========================================================================
# Placement
# ==========================================================================

export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
