# ==========================================================================
# metal.mk: release 1.2 by metal-only ECO on the routed 1.1 layout
# ==========================================================================

# The 1.2 sources are a copy written by eco/sources.mk, and the 1.2 layout
# starts from the routed 1.1 database. Every target of release 1.2 is named
# metal-*.
METAL_SYNTH   := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH)/fkf.v

.PHONY: metal-synth metal-equivalence-synth

# ==========================================================================
# Synthesis of 1.2
# ==========================================================================

metal-synth: $(METAL_NETLIST)

$(METAL_NETLIST): RTL_FILES = $(METAL_RTL_FILES)
$(METAL_NETLIST): $(METAL_DESIGN) constraints/fkf_func.sdc tools/synth.tcl
	$(call synthesize,$(METAL_SYNTH),$(LANES))

# The synthesized 1.2 netlist against the 1.2 RTL, as for 1.0 and 1.1
metal-equivalence-synth: EQ_DIR = $(realpath $(BUILD))/equivalence-metal-synth
metal-equivalence-synth: SYNTH_DIR = $(METAL_SYNTH)
metal-equivalence-synth: RTL_FILES = $(METAL_RTL_FILES)
metal-equivalence-synth: $(METAL_NETLIST)
	$(call equivalence,$(METAL_NETLIST))

# ==========================================================================
# Layout chain
# ==========================================================================

# Each stage is a session on the saved database of the stage before, in
# the flow folder of release 1.2, and starts from the routed 1.1 database.
# The mapping table eco/1.2/spares.txt is the input of the first stages.
METAL_FLOW    := $(METAL_DIR)/flow
METAL_RESULTS := $(METAL_FLOW)/results/ihp-sg13g2/fkf/base
METAL_LOGS    := $(METAL_FLOW)/logs/ihp-sg13g2/fkf/base
METAL_REPORTS := $(METAL_FLOW)/reports/ihp-sg13g2/fkf/base
METAL_ORFS     = $(ORFS) WORK_HOME=$(abspath $(METAL_FLOW))
METAL_COMMON  := flow/metal_common.tcl flow/eco_common.tcl
METAL_TABLE   := eco/1.2/spares.txt

# $(1) script, $(2) stage, then variables for the script
define metal_stage
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS)
	rm -f $(METAL_RESULTS)/$(2).odb
	$(3) $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
	    METAL_TABLE=$(CURDIR)/$(METAL_TABLE) METAL_REPORT=$(abspath $(METAL_REPORTS))/$(2).txt > /dev/null
	grep -q '^METAL [A-Z]* DONE' $(METAL_LOGS)/$(2).log || (tail -40 $(METAL_LOGS)/$(2).log; exit 1)
	test -f $(METAL_RESULTS)/$(2).odb || test "$(2)" = metal_6_antenna
endef

.PHONY: metal metal-start metal-cut metal-connect metal-scan metal-route metal-antenna

metal-start: $(METAL_RESULTS)/metal_1_start.odb

$(METAL_RESULTS)/metal_1_start.odb: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc
	mkdir -p $(METAL_RESULTS)
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/metal_1_start.sdc
	cp $< $@

metal-cut: $(METAL_RESULTS)/metal_2_cut.odb

$(METAL_RESULTS)/metal_2_cut.odb: $(METAL_RESULTS)/metal_1_start.odb $(METAL_TABLE) flow/metal_cut.tcl $(METAL_COMMON)
	$(call metal_stage,flow/metal_cut.tcl,metal_2_cut)

metal-connect: $(METAL_RESULTS)/metal_3_connect.odb

$(METAL_RESULTS)/metal_3_connect.odb: $(METAL_RESULTS)/metal_2_cut.odb flow/metal_connect.tcl
	$(call metal_stage,flow/metal_connect.tcl,metal_3_connect)

# The stage's log holds the chain lengths in the form that the scan shift
# check reads.
metal-scan: $(METAL_RESULTS)/metal_4_scan.odb

$(METAL_RESULTS)/metal_4_scan.odb: $(METAL_RESULTS)/metal_3_connect.odb flow/metal_scan.tcl
	$(call metal_stage,flow/metal_scan.tcl,metal_4_scan)

metal-route: $(METAL_RESULTS)/metal_5_route.odb

$(METAL_RESULTS)/metal_5_route.odb: $(METAL_RESULTS)/metal_4_scan.odb flow/metal_route.tcl
	$(call metal_stage,flow/metal_route.tcl,metal_5_route)

metal-antenna: $(METAL_RESULTS)/6_1_fill.odb

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/metal_5_route.odb flow/metal_antenna.tcl
	$(call metal_stage,flow/metal_antenna.tcl,metal_6_antenna)
	cp $(METAL_RESULTS)/metal_1_start.sdc $(METAL_RESULTS)/6_1_fill.sdc
	test -f $@

# The stock final step takes its SDC from the routed stage's
$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_ORFS) do-6_final.sdc do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def
	$(METAL_ORFS) do-gds

metal: $(METAL_RESULTS)/6_final.gds

# ==========================================================================
# Timing of the change
# ==========================================================================

# The used spare flops and the read data bits that the change feeds, one
# corner a session, on the extraction of the 1.2 sign-off run
METAL_FLOPS := spare_control_flop_hclk_0 spare_control_flop_hclk_1
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff/metal

.PHONY: metal-paths
metal-paths:
	$(call need,$(METAL_RESULTS)/6_final.odb $(METAL_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    $(METAL_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef)
	mkdir -p $(METAL_DIR)/reports
	status=0; \
	for corner in slow fast; do \
	    spef=$(METAL_SIGNOFF_OUT)/parasitics/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	    libs="$$( [ $$corner = slow ] && echo '$(SLOW_CELLS) $(SLOW_SRAM)' || echo '$(FAST_CELLS) $(FAST_SRAM)' )"; \
	    $(call layout_script,scripts/metal_paths.tcl,$(METAL_DIR)/reports/metal_paths_$$corner.log,\
	        STAGE_ODB=$(METAL_RESULTS)/6_final.odb STAGE_SPEF=$$spef STAGE_SDC=constraints/fkf_func.sdc \
	        CORNER=$$corner CORNER_LIB_FILES="$$libs" METAL_FLOPS="$(METAL_FLOPS)") || status=1; \
	done; \
	for corner in slow fast; do sed -n '/^Wires: /,$$p' $(METAL_DIR)/reports/metal_paths_$$corner.log | grep -v '^\['; done \
	    > $(METAL_DIR)/reports/metal_paths.txt; \
	cat $(METAL_DIR)/reports/metal_paths.txt; exit $$status

# ==========================================================================
# Layout picture
# ==========================================================================

# The 1.2 placement with the used spares in green, whole and around the
# control cluster
METAL_FINAL_DEF := $(METAL_RESULTS)/6_final.def
CONTROL_BOX     ?= 700 20 1060 260

.PHONY: metal-picture
metal-picture:
	$(call need,$(METAL_FINAL_DEF))
	$(KLAYOUT_PYTHON) scripts/placement_picture.py $(METAL_FINAL_DEF) doc/images/fkf_metal_placed.png 1000 \
	    --used $(METAL_TABLE)
	$(KLAYOUT_PYTHON) scripts/placement_picture.py $(METAL_FINAL_DEF) doc/images/fkf_metal_control.png 800 \
	    --used $(METAL_TABLE) --box $(CONTROL_BOX)
