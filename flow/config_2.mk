# ==========================================================================
# config_2.mk: layout flow settings of release 2.0
# ==========================================================================

# Release 2.0 is laid out again on the floorplan of release 1.0, which 1.1
# and 1.2 kept: outline, pins and macros come from the same scripts. Its
# netlist is that of its written sources, and its spare cells are placed
# with the logic.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/build/v2/src/rtl/*.sv))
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

# On v2-6 the one global-route overflow in the register file region sat on
# a gcell of read select cells (a22oi, nand4 and their repair buffers) under
# a TopMetal1 VSS strap, whose via stack down to Metal1 takes a third of
# the gcell's tracks (capacity 17 where its neighbors have 26). The region
# is filled to 0.50 in place of 0.52, which spreads the read select over
# the strap columns; the trial v2-7 then left no marker in the region.
export REGFILE_DENSITY = 0.50

# ==========================================================================
# Clock tree
# ==========================================================================

# Behind their gate copies the stream port registers of v2-6 spread over
# 0.164 ns at sign-off (2.497 to 2.661 ns): each port within 0.06 to 0.09 ns,
# the win port 0.10 ns ahead of the res port, and the core reached 2.506 ns.
# At the tree stage the ports were 0.07 ns apart already, since a delay cell
# overshot the balance, and the step from the stage's estimate to sign-off's
# extraction differed by branch: -0.04 ns at the win port, +0.15 ns in the
# register file region, +0.01 ns at the ingress.
# - The branches are balanced on the estimate plus each branch's step as
#   v2-6 measured it (signoff-15 against its tree stage), in two passes, and
#   each branch and group buffer then takes the strength of buf_4, buf_8 or
#   buf_16 that brings its registers nearest the aim (even a buf_2 adds
#   0.07 ns ahead of a branch).
# - Each gate copy of the stream ports, and the ports' registers without a
#   gate, get delay cells ahead of their clock pins towards the latest of
#   them, which narrows the ports' range with the steps to about 0.11 ns.
# - The port group is aimed so that the middle of that range lies at
#   2.625 ns, the middle of 2.55 to 2.70 ns, once more after legalizing;
#   the core's mean at about 2.36 ns after extraction (2.26 ns on the
#   estimate, the core's mean step being 0.10 ns), inside 2.20 to 2.50 ns.
# - The tree stage stops on any arrival whose estimate plus step is over
#   the 2.7 ns cap.
export CTS_BRANCH_DRIFT       = control 0.092 egress 0.024 ingress 0.006 mask 0.107 \
                                regfile_lane 0.153 sequencer 0.060 sram_a1 0.080 sram_c0 0.056 \
                                sram_c1 0.072 sram_c2 0.067 sram_wm0 0.117 \
                                u_win_port -0.042 u_tail_port -0.028 u_res_port -0.015
export CTS_DELAY_MASTERS      = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 \
                                sg13g2_buf_4 sg13g2_buf_8
export CTS_LENGTHEN_TOLERANCE = 0.015
export CTS_BALANCE_PASSES     = 2
export CTS_TRIM_MASTERS       = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_MASTERS       = sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export CTS_PORT_CENTER        = 2.625
export CTS_CORE_TARGET        = 2.26
export CTS_LATENCY_STRICT     = 1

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

# Sign-off's extraction of v2-8 (signoff-16) found the tie net
# spare_input_buffer_zero_2_net open, where the GDS (LVS) and the flow's own
# extraction have it whole: four wire paths meet on the via to
# spare_input_buffer_nor2_0's A pin, and the reader that sign-off uses
# splits the net there. The spare moves one site east and its nets are
# routed again.
export ECO_MOVE_CELLS = spare_input_buffer_nor2_0 1

# signoff-16 read the stream port registers at 2.586 to 2.725 ns (middle
# 2.656 ns), over the 2.7 ns cap and the 2.55 to 2.70 ns window at the top:
# the step from the estimate to sign-off's extraction came out 0.03 ns
# later at the ports than on v2-6. The port group's clock moves 0.035 ns
# earlier, and the five registers on clkbuf_leaf_7_clk_u_win_port, which
# lie at the bottom of the range (2.586 ns, the next 2.604 ns), get
# a delay cell of about 0.06 ns.
export ECO_PORT_SHIFT  = -0.035
export ECO_LEAF_DELAYS = clkbuf_leaf_7_clk_u_win_port 0.06

# The stream port report of v2-9 found res_ready 0.209 ns short of setup
# against the DMA neighbor's port registers at 2.70 ns: the flow's
# constraints count the stream ports from a core register at about 2.35 ns,
# read the path as met (+0.18 ns) and padded its start for hold, and its
# fanout tree to the 66 result registers' enables ran through x1 buffers at
# fanout 8 (0.33 ns a stage). Those cells take the x4 strength, which gave
# +0.46 ns on sign-off's extraction of v2-9 with hold unchanged.
export ECO_UPSIZE_PORT_TREES = res_ready

