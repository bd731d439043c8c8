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
# Floorplan
# ==========================================================================

# The outline of releases 1.0 to 1.2 (um)
export FIXED_DIE_AREA  = 0 0 2322.24 1451.52
export FIXED_CORE_AREA = 20.16 22.68 2302.08 1428.84

# Every pin where the released 1.2 layout has it
export PIN_SOURCE_DEF = $(PROJECT_DIR)/build/metal/flow/results/ihp-sg13g2/fkf/base/6_final.def

# ==========================================================================
# Placement
# ==========================================================================

export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# Behind their gate copies the stream port registers spread over 0.131 ns
# (v2-5: 2.575 to 2.706 ns at a mean of 2.656 ns), so their mean is aimed at
# about 2.64 ns, which keeps the spread inside 2.55 to 2.70 ns, and the
# tree stage stops on any arrival over the 2.7 ns cap.
export CTS_PORT_TARGET    = 2.60
export CTS_LATENCY_STRICT = 1

# ==========================================================================
# ECO
# ==========================================================================

# Sign-off read the first 2.0 layout (v2-4) 0.11 ns worse than the ECO's own
# extraction, on register file read paths whose selects ended in x1 cells
# on 60 to 140 fF nets, so the ECO repairs setup to 0.25 ns.
export ECO_SETUP_MARGIN = 0.25

# Shift-mode hold came out at +0.067 ns at the fast corner on v2-4, below
# the +0.115 ns of 1.2, on scan chain links repaired to 0.05 ns. The chains'
# hold is repaired to 0.13 ns.
export SHIFT_HOLD_MARGIN = 0.13
