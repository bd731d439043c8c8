# ==========================================================================
# config.mk: layout flow settings for fkf
# ==========================================================================

FLOW_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR     := $(abspath $(FLOW_CONFIG_DIR)..)
SRAM            := RM_IHPSG13_1P_256x64_c2_bm_bist

# ==========================================================================
# Design
# ==========================================================================

export DESIGN_NAME     = fkf
export DESIGN_NICKNAME = fkf
export PLATFORM        = ihp-sg13g2

LANES ?= 1

# Release 1.0, from its copy that eco/sources.mk writes
export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/build/base/src/rtl/*.sv))
export VERILOG_TOP_PARAMS  = LANES $(LANES)
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/lanes$(LANES)/fkf.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/fkf_func.sdc

# ==========================================================================
# Kit views
# ==========================================================================

# The flow's copy of the IHP SG13G2 views is the one that sign-off reads,
# so the cells, the SRAM and the technology come from there.
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(PLATFORM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds

export SLOW_LIB_FILES = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(PLATFORM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)
export CORNERS        = slow fast

# The pin script stands in the footprint hook, which would else load the
# pad ring's views.
export LOAD_ADDITIONAL_FILES = 0

# ==========================================================================
# Floorplan
# ==========================================================================

export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/outline.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/tracks.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/floorplan_final.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACE_HALO    = 4 4
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# Register file and lane at a density of their own, a routing strip between
# them and the SRAM column, and a band over the control unit kept free for
# the ingress buses to the input buffers (um).
export REGFILE_DENSITY    ?= 0.52
export MASK_DENSITY       ?= 0.65
export SRAM_ROUTING_STRIP ?= 30
export SOUTH_BAND         ?= 100

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ==========================================================================
# Placement
# ==========================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# ==========================================================================
# Clock tree
# ==========================================================================

export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export FUNC_SDC               = $(SDC_FILE)
export SHIFT_SDC              = $(PROJECT_DIR)/constraints/fkf_shift.sdc
export SHIFT_HOLD_MARGIN      = 0.05
export HOLD_SLACK_MARGIN      = 0.1

# ==========================================================================
# Routing
# ==========================================================================

export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_DIR)/flow/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PROJECT_DIR)/flow/post_grt.tcl

# More rip-up rounds than the stock 30 for the rare gcell that still
# overflows at the SRAM edges.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export SETUP_SLACK_MARGIN           = 0.05
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Global route capacity kept back on Metal2, Metal3 and the layers above.
# At 0.65, 0.50 and 0.15 global routing overflowed by 33,368 tracks; these
# values left 2,731 in single gcells, which the detailed router cleared.
export GRT_ADJUST_METAL2 ?= 0.20
export GRT_ADJUST_METAL3 ?= 0.15
export GRT_ADJUST_UPPER  ?= 0.05

# Decap cells break the kit's M1.b rule, so fill is plain filler only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
