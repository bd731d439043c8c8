# ==========================================================================
# config_3.mk: layout flow settings of release 3.0
# ==========================================================================

# Release 3.0 is the 150 MHz speed grade of release 2.0, laid out again on
# the floorplan that releases 1.0 to 2.0 share, with every pin where the
# 2.0 layout has it.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/v3/synth/fkf.v

# ==========================================================================
# Clock
# ==========================================================================

# clk at 6.66 ns, the stream ports against the DMA neighbor and the
# AHB-Lite input setup arcs held to 2.8 ns (constraints/fkf_func.sdc)
export FKF_CLK_PERIOD      = 6.66
export FKF_NEIGHBOR_TIMING = 1
export FKF_AHB_SETUP_ARC   = 2.8

# ==========================================================================
# Floorplan
# ==========================================================================

# The outline of releases 1.0 to 2.0 (um)
export FIXED_DIE_AREA  = 0 0 2322.24 1451.52
export FIXED_CORE_AREA = 20.16 22.68 2302.08 1428.84

export PIN_SOURCE_DEF = $(PROJECT_DIR)/build/v2/flow/results/ihp-sg13g2/fkf/base/6_final.def

# ==========================================================================
# Placement
# ==========================================================================

export POST_GLOBAL_PLACE_TCL    = $(PROJECT_DIR)/flow/spares.tcl
export REGFILE_DENSITY          = 0.50

# A soft blockage in the register file's corner under the west end of
# u_wm0, 80 um wide and 40 um deep, where v3-21 left two gcell edges over
# capacity in global routing (flow/floorplan.tcl, WM0_MOUTH). A density of
# 0.48 or 0.49 for the register file makes its region overlap the others.
export WM0_MOUTH = 80 40
export HOLD_PORT_BUFFERS_FIRST  = 1

# ==========================================================================
# Clock tree
# ==========================================================================

export CTS_DELAY_MASTERS      = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 \
                                sg13g2_buf_4 sg13g2_buf_8
export CTS_LENGTHEN_TOLERANCE = 0.015
export CTS_BALANCE_PASSES     = 2
export CTS_TRIM_MASTERS       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_MASTERS       = sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
# The tree aims the ports' middle under the window's 2.625 ns: its estimate
# read them 0.04 to 0.07 ns early against the routed extraction (v3-4 to
# v3-9), and the last repair aims them from its own extraction, so the
# estimate stays under the cap that the tree stage enforces.
export CTS_PORT_CENTER        = 2.60
export CTS_CORE_TARGET        = 2.26
export CTS_LATENCY_STRICT     = 1

# The first 3.0 tree (v3-3) set the stream port registers 2.537 to
# 2.738 ns on its estimate: delay cells took two leaves 0.04 to 0.08 ns past
# the latest leaf, where the ports spread over 0.10 ns without them.
export CTS_LEAF_OVERSHOOT     = 0.015

# ==========================================================================
# ECO
# ==========================================================================

export ECO_SETUP_MARGIN  = 0.25
export SHIFT_HOLD_MARGIN = 0.13

# The stream port registers' window, which the last repair aims at from its
# own extraction of the layout
export ECO_PORT_WINDOW = 2.55 2.70
export ECO_PORT_GUARD  = 0.02

# Hold kept where the last repair takes hold cells off a stream input that
# misses setup: sign-off read res_ready 0.33 ns over hold at the fast
# corner on v3-6, and the input paths' own hold is checked again by the
# repair round that follows.
export ECO_PORT_HOLD_MARGIN = 0.05

# The core registers' window, which the last repair aims at from its own
# extraction at its end, by clock cells alone: the ingress and egress
# branches came out early as a whole on v3-10 (2.182 ns) and one
# register-file leaf late (2.502 ns). That extraction reads the early
# branches 0.013 to 0.027 ns later than sign-off's (the stream ports on
# v3-2, the egress branch on v3-11), but the register file's latest leaf
# 0.002 ns earlier (v3-14), so the guard is 0.035 ns below the window and
# 0.015 ns above it. Leaf drivers keep their slew at the slow corner under
# 0.13 ns, inside the typical corner's limit of 0.135 ns.
export ECO_CORE_WINDOW = 2.20 2.50
export ECO_CORE_GUARD  = 0.035 0.015
export ECO_LEAF_SLEW   = 0.13
