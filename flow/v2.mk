# ==========================================================================
# v2.mk: release 2.0, a new layout of the checkout's RTL
# ==========================================================================

# Release 2.0 runs the stages of the main flow with its own design
# description, synthesis and flow folders and flow/config_2.mk. Its sources
# are the written copy of make v2-source (eco/sources.mk).
V2_DIR     := $(BUILD)/v2
V2_FLOW    := $(V2_DIR)/flow
V2_RESULTS := $(V2_FLOW)/results/ihp-sg13g2/fkf/base
V2_LOGS    := $(V2_FLOW)/logs/ihp-sg13g2/fkf/base
V2_REPORTS := $(V2_FLOW)/reports/ihp-sg13g2/fkf/base
V2_DESIGN  ?= $(V2_SRC_DESIGN)
V2_VARS     = FLOW_DESIGN=$(V2_DESIGN) SYNTH_DIR=$(V2_DIR)/synth FLOW_DIR=$(V2_FLOW) FLOW_CONFIG=flow/config_2.mk

.PHONY: v2-synth v2-floorplan v2-place v2-cts v2-grt v2-route v2-final v2-timing

v2-synth: $(V2_DESIGN)
	$(MAKE) --no-print-directory synth $(V2_VARS)

# The floorplan places every pin where the 1.2 DEF has it, so the layout
# stages need that DEF first.
V2_PIN_DEF := $(METAL_RESULTS)/6_final.def

v2-floorplan: $(V2_PIN_DEF) $(V2_DESIGN)
	$(MAKE) --no-print-directory floorplan $(V2_VARS)

v2-place: $(V2_PIN_DEF) $(V2_DESIGN)
	$(MAKE) --no-print-directory place $(V2_VARS)

v2-cts: $(V2_PIN_DEF) $(V2_DESIGN)
	$(MAKE) --no-print-directory cts $(V2_VARS)

v2-grt: $(V2_PIN_DEF) $(V2_DESIGN)
	$(MAKE) --no-print-directory grt $(V2_VARS)

v2-route: $(V2_PIN_DEF) $(V2_DESIGN)
	$(MAKE) --no-print-directory route $(V2_VARS)

v2-final: $(V2_PIN_DEF) $(V2_DESIGN)
	$(MAKE) --no-print-directory final $(V2_VARS)

v2-timing:
	$(MAKE) --no-print-directory timing $(V2_VARS)

# The targets below that read the 2.0 layout build it here, from a clean
# checkout too. The flow's own rules decide what is out of date, so the
# recursive make runs every time; inside it, where the flow folder is 2.0's,
# the flow's rules stand alone.
ifneq ($(FLOW_DIR),$(V2_FLOW))
.PHONY: v2-layout-check
v2-layout-check:

$(V2_RESULTS)/6_final.gds: $(V2_PIN_DEF) $(V2_DESIGN) v2-layout-check
	$(MAKE) --no-print-directory final $(V2_VARS)

$(V2_FLOW)/placed.def: $(V2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $@ $(V2_VARS)
endif

# ==========================================================================
# Release 2.0 sign-off
# ==========================================================================

# The steps of 1.2's sign-off pointed at the 2.0 layout, sources and
# folders, with the checks that 1.0, 1.1 and 1.2 rebuild exactly, the proof
# of the 2.0 RTL against the 1.2 RTL, the power table, and the bad inputs
# of the project's own checks. make signoff-2, make release-2 and make
# drc-extra-2 judge release 2.0; those of 1.2 are named *-metal.
V2_SIGNOFF_VARS = SIGNOFF_CONFIG=signoff/fkf_2.toml SIGNOFF_LAYOUT=$(V2_RESULTS)/6_final.gds \
                  SIGNOFF_OUT=$(BUILD)/signoff/v2 VIEWS_FLOW=$(V2_FLOW) HANDOFF_DIR=$(V2_DIR)/views \
                  VIEWS_COMMITTED=views/2.0 VIEWS_REFERENCE=views/1.2/fkf.lef REPORTS_DIR=$(V2_DIR)/reports \
                  ACCESS_DIR=$(V2_DIR)/abstract_access REGION_SOURCE_DEF=$(V2_FLOW)/placed.def \
                  POWER_CONFIG=signoff/fkf_2.toml POWER_RUN=$(BUILD)/signoff/v2 POWER_FLOW=$(V2_FLOW) \
                  POWER_TABLE=$(V2_DIR)/reports/power_table.txt
SIGNOFF_STEPS_V2 := base-layout eco-layout metal-layout views views-compare-2 signoff-command v2-equivalence-synth \
                    equivalence-2-rtl v2-scan-shift v2-xcheck v2-unit power-table report-clock report-regfile \
                    report-ports report-setup abstract-access test-base-layout test-eco-layout test-metal-layout \
                    test-own-checks test-views-check test-views-compare test-abstract-access test-power-table \
                    test-bench-guards test-equivalence-2-rtl test-compare-lef

.PHONY: signoff-2 release-2 drc-extra-2 views-2 views-commit-2 reports-2 views-compare-2 v2-equivalence-synth \
        v2-scan-shift v2-xcheck v2-unit

signoff-2: $(V2_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(RESULTS)/6_final.gds \
         $(FLOW_DIR)/placed.def $(V2_FLOW)/placed.def
	$(call signoff_steps,$(BUILD)/signoff/v2-steps,$(SIGNOFF_STEPS_V2),$(V2_SIGNOFF_VARS))

release-2: $(V2_RESULTS)/6_final.gds
	signoff run signoff/fkf_2.toml --release --out $(RELEASE_OUT)-2 -j $(THREADS)

drc-extra-2: $(V2_RESULTS)/6_final.gds
	mkdir -p $(V2_DIR)/drc-extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/fkf_2.toml > $(V2_DIR)/drc-extra/fkf_2.toml
	grep -q '^extra_rules = true$$' $(V2_DIR)/drc-extra/fkf_2.toml
	signoff run $(V2_DIR)/drc-extra/fkf_2.toml --only drc --out $(DRC_EXTRA_OUT)-2 -j $(THREADS)

views-2:
	$(MAKE) --no-print-directory views $(V2_SIGNOFF_VARS)

views-commit-2:
	$(MAKE) --no-print-directory views-commit $(V2_SIGNOFF_VARS)

reports-2:
	$(MAKE) --no-print-directory reports $(V2_SIGNOFF_VARS)

# The synthesized 2.0 netlist against the 2.0 RTL
v2-equivalence-synth: EQ_DIR = $(realpath $(BUILD))/equivalence-v2-synth
v2-equivalence-synth: SYNTH_DIR = $(V2_DIR)/synth
v2-equivalence-synth: RTL_FILES = $(call design_files,$(V2_DESIGN))
v2-equivalence-synth: $(V2_DESIGN)
	$(call need,$(V2_DIR)/synth/fkf.v)
	$(call equivalence,$(V2_DIR)/synth/fkf.v)

v2-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(V2_RESULTS)/6_final.v \
	    SCAN_CHAIN_LOG=$(V2_LOGS)/3_6_place_repair_setup.log CHECKS_DIR=$(V2_DIR)/checks

v2-xcheck: $(V2_DESIGN)
	$(call need,$(V2_DIR)/synth/fkf.v)
	status=0; \
	$(call xcheck,$(V2_DIR)/checks/xcheck_rtl,$(call design_files,$(V2_DESIGN))) || status=1; \
	$(call xcheck,$(V2_DIR)/checks/xcheck_synth,$(V2_DIR)/synth/fkf.v) || status=1; \
	exit $$status

# The 2.0 LEF against 1.2's, equal but for the antenna figures, and the arcs of the 2.0 models against those
# of 1.2, a corner at a time
views-compare-2:
	$(call need,$(addprefix $(V2_DIR)/views/,fkf.lef fkf_slow.lib fkf_fast.lib))
	status=0; \
	python3 scripts/compare_lef.py --before views/1.2/fkf.lef --after $(V2_DIR)/views/fkf.lef || status=1; \
	for corner in slow fast; do \
	    python3 scripts/compare_liberty.py --before views/1.2/fkf_$$corner.lib \
	        --after $(V2_DIR)/views/fkf_$$corner.lib --new-arc hresetn:hclk:hold_rising \
	        --new-arc hresetn:hclk:setup_rising || status=1; \
	done; exit $$status

# Every unit testbench on the 2.0 sources
v2-unit: $(V2_DESIGN)
	bash scripts/unit_benches.sh $(V2_SRC) $(V2_DIR)/unit $(ECO_JOBS) 2.0

# The LEF comparison must fail on an abstract with clk one track off.
.PHONY: test-compare-lef
test-compare-lef:
	$(call need,views/1.2/fkf.lef)
	mkdir -p $(V2_DIR)/bad_views
	sed -e '/^  PIN clk$$/,/^  END clk$$/s/RECT  0 726.03 1 726.33/RECT  0 726.45 1 726.75/' \
	    views/1.2/fkf.lef > $(V2_DIR)/bad_views/fkf.lef
	! cmp -s views/1.2/fkf.lef $(V2_DIR)/bad_views/fkf.lef
	! python3 scripts/compare_lef.py --before views/1.2/fkf.lef --after $(V2_DIR)/bad_views/fkf.lef \
	    > $(V2_DIR)/bad_views/compare_lef.txt
	grep -q '^LEF COMPARE FAIL: 1 lines other than antenna figures differ' $(V2_DIR)/bad_views/compare_lef.txt
	@echo "LEF comparison rejects clk moved by a track"

# The 2.0 layout's picture: the placed cells coloured by unit, the spare
# cells in blue
.PHONY: v2-picture
v2-picture:
	$(call need,$(V2_FLOW)/placed.def)
	$(KLAYOUT_PYTHON) scripts/placement_picture.py $(V2_FLOW)/placed.def doc/images/fkf_v2_placed.png 1000
