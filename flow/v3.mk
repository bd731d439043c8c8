# ==========================================================================
# v3.mk: release 3.0, the 150 MHz speed grade
# ==========================================================================

# Release 3.0 synthesizes its RTL with clk at 6.66 ns. Its base layout runs
# the stages of the main flow on the 2.0 netlist with flow/config_3.mk, and
# the mends of the 3.0 RTL go into it by ECO (eco/mend.mk), in the 3.0 flow
# folder. V3_DESIGN may name another design description while the RTL is
# worked on.
V3_DIR     := $(BUILD)/v3
V3_FLOW    := $(V3_DIR)/flow
V3_RESULTS := $(V3_FLOW)/results/ihp-sg13g2/fkf/base
V3_LOGS    := $(V3_FLOW)/logs/ihp-sg13g2/fkf/base
V3_REPORTS := $(V3_FLOW)/reports/ihp-sg13g2/fkf/base
V3_DESIGN  ?= design.json

# The base layout of eco/mend.mk, which the targets below read too
V3_BASE_DIR     := $(V3_DIR)/base
V3_BASE_FLOW    := $(V3_BASE_DIR)/flow
V3_BASE_RESULTS := $(V3_BASE_FLOW)/results/ihp-sg13g2/fkf/base
V3_PERIOD  := 6.66
V3_VARS     = FLOW_DESIGN=$(V3_DESIGN) SYNTH_DIR=$(V3_DIR)/synth FLOW_DIR=$(V3_FLOW) FLOW_CONFIG=flow/config_3.mk \
              FKF_CLK_PERIOD=$(V3_PERIOD) FKF_NEIGHBOR_TIMING=1 FKF_AHB_SETUP_ARC=2.8

.PHONY: v3-synth v3-floorplan v3-place v3-cts v3-grt v3-route v3-final

# The floorplan places every pin where the 2.0 DEF has it. Outside the
# 2.0 flow's own make, that DEF comes with the 2.0 layout, so that a clean
# checkout builds it first.
V3_PIN_DEF := $(V2_RESULTS)/6_final.def

ifneq ($(FLOW_DIR),$(V2_FLOW))
$(V3_PIN_DEF): $(V2_RESULTS)/6_final.gds ;
endif

v3-synth:
	$(MAKE) --no-print-directory synth $(V3_VARS)

# The stages of the base layout
v3-floorplan: $(V3_PIN_DEF)
	$(MAKE) --no-print-directory floorplan $(V3_BASE_VARS)

v3-place: $(V3_PIN_DEF)
	$(MAKE) --no-print-directory place $(V3_BASE_VARS)

v3-cts: $(V3_PIN_DEF)
	$(MAKE) --no-print-directory cts $(V3_BASE_VARS)

v3-grt: $(V3_PIN_DEF)
	$(MAKE) --no-print-directory grt $(V3_BASE_VARS)

v3-route: $(V3_PIN_DEF)
	$(MAKE) --no-print-directory route $(V3_BASE_VARS)

v3-final: $(V3_RESULTS)/6_final.gds

# ==========================================================================
# Path classes at 6.66 ns
# ==========================================================================

# The failing setup endpoints of a layout at the 3.0 constraints, by path
# class, on a sign-off run's extraction at the slow corner. classes-2 times
# the 2.0 layout (signoff-18's extraction), classes-3 the 3.0 layout.
V3_CLASS_VARS = FKF_CLK_PERIOD=$(V3_PERIOD) FKF_NEIGHBOR_TIMING=1 FKF_AHB_SETUP_ARC=2.8 \
                SLOW_LIB_FILES="$(SLOW_CELLS) $(SLOW_SRAM)" STAGE_SDC=constraints/fkf_func.sdc

# $(1) layout folder, $(2) sign-off run, $(3) report name
define path_classes
	$(call need,$(1)/6_final.odb $(1)/6_final.def $(2)/parasitics/slow_1p08V_125C.spef)
	mkdir -p $(V3_DIR)/reports
	python3 scripts/provenance.py --strict --title "Failing setup endpoints by class, clk at $(V3_PERIOD) ns, slow corner" \
	    --signoff $(2) --compare $(1)/6_final.def $(1)/6_final.odb $(2)/parasitics/slow_1p08V_125C.spef \
	    constraints/fkf_func.sdc > $(V3_DIR)/reports/$(3).txt
	$(call layout_script,scripts/path_classes.tcl,$(V3_DIR)/reports/$(3).log,\
	    $(V3_CLASS_VARS) STAGE_ODB=$(1)/6_final.odb STAGE_SPEF=$(2)/parasitics/slow_1p08V_125C.spef \
	    CLASS_LIST=$(V3_DIR)/reports/$(3)_endpoints.txt)
	grep -q '^PATH CLASSES DONE' $(V3_DIR)/reports/$(3).log
	sed -n '/^Wires: /,$$p' $(V3_DIR)/reports/$(3).log | grep -v '^\[' >> $(V3_DIR)/reports/$(3).txt
	cat $(V3_DIR)/reports/$(3).txt
endef

.PHONY: classes-2 classes-3
classes-2 classes-3: THREADS := 4

classes-2:
	$(call path_classes,$(V2_RESULTS),$(BUILD)/signoff/v2,path_classes_2.0)

classes-3:
	$(call path_classes,$(V3_RESULTS),$(BUILD)/signoff/v3,path_classes_3.0)

# ==========================================================================
# Release 2.0 as released
# ==========================================================================

# The 2.0 layout, rebuilt from its written sources, must equal v2-10's DEF
# byte for byte.
V2_DEF_SHA1 := de25fb6b9cb81d96a63e5b41097637feb6bef085

.PHONY: v2-layout test-v2-layout
v2-layout: $(V2_RESULTS)/6_final.gds
	@echo "2.0 DEF $(V2_RESULTS)/6_final.def: sha1 $$(sha1sum < $(V2_RESULTS)/6_final.def | cut -c 1-40)"
	test "$$(sha1sum < $(V2_RESULTS)/6_final.def | cut -c 1-40)" = $(V2_DEF_SHA1)

test-v2-layout: $(V2_RESULTS)/6_final.gds
	! $(MAKE) --no-print-directory v2-layout V2_DEF_SHA1=0000000000000000000000000000000000000000
	@echo "the 2.0 layout check rejects another sum"

# ==========================================================================
# Release 3.0 sign-off
# ==========================================================================

# The steps of 2.0's sign-off pointed at the 3.0 layout and folders, with
# the 3.0 constraints' variables, the checks that 1.0 to 2.0 and the 3.0
# base rebuild exactly, and the check that the 3.0 RTL differs from 2.0's
# by its patch alone. make signoff, make release and make drc-extra judge
# release 3.0.
V3_SIGNOFF_VARS = SIGNOFF_CONFIG=signoff/fkf_3.toml SIGNOFF_LAYOUT=$(V3_RESULTS)/6_final.gds \
                  SIGNOFF_OUT=$(BUILD)/signoff/v3 VIEWS_FLOW=$(V3_FLOW) HANDOFF_DIR=$(V3_DIR)/views \
                  VIEWS_COMMITTED=views/3.0 VIEWS_REFERENCE=views/2.0/fkf.lef REPORTS_DIR=$(V3_DIR)/reports \
                  ACCESS_DIR=$(V3_DIR)/abstract_access REGION_SOURCE_DEF=$(V3_BASE_FLOW)/placed.def \
                  POWER_CONFIG=signoff/fkf_3.toml POWER_RUN=$(BUILD)/signoff/v3 POWER_FLOW=$(V3_FLOW) \
                  POWER_TABLE=$(V3_DIR)/reports/power_table.txt \
                  FKF_CLK_PERIOD=$(V3_PERIOD) FKF_NEIGHBOR_TIMING=1 FKF_AHB_SETUP_ARC=2.8 CLOCK_SPARE_WINDOWS=1 \
                  VIEWS_GRT_LOG=$(V3_DIR)/congestion/global_route.log VIEWS_CONGESTION=$(V3_DIR)/congestion/congestion.rpt
SIGNOFF_STEPS_V3 := base-layout eco-layout metal-layout v2-layout v3-base-layout views views-compare-3 signoff-command \
                    v3-equivalence-synth equivalence-3-rtl v3-scan-shift v3-xcheck v3-unit power-table \
                    v3-congestion report-clock report-regfile report-ports report-setup classes-3 abstract-access \
                    test-base-layout test-eco-layout test-metal-layout test-v2-layout test-v3-base-layout test-own-checks \
                    test-views-check test-views-compare test-abstract-access test-power-table \
                    test-bench-guards test-equivalence-3-rtl test-equivalence-spares test-compare-lef test-provenance

.PHONY: signoff release drc-extra views-3 views-commit-3 reports-3 views-compare-3 v3-equivalence-synth \
        v3-scan-shift v3-xcheck v3-unit equivalence-3-rtl test-equivalence-3-rtl v3-picture

signoff: $(V3_RESULTS)/6_final.gds $(V2_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
         $(ECO_RESULTS)/6_final.gds $(RESULTS)/6_final.gds $(FLOW_DIR)/placed.def $(V3_BASE_FLOW)/placed.def \
         $(V3_BASE_RESULTS)/6_final.gds
	$(call signoff_steps,$(BUILD)/signoff/v3-steps,$(SIGNOFF_STEPS_V3),$(V3_SIGNOFF_VARS))

release: $(V3_RESULTS)/6_final.gds
	signoff run signoff/fkf_3.toml --release --out $(RELEASE_OUT)-3 -j $(THREADS)

drc-extra: $(V3_RESULTS)/6_final.gds
	mkdir -p $(V3_DIR)/drc-extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/fkf_3.toml > $(V3_DIR)/drc-extra/fkf_3.toml
	grep -q '^extra_rules = true$$' $(V3_DIR)/drc-extra/fkf_3.toml
	signoff run $(V3_DIR)/drc-extra/fkf_3.toml --only drc --out $(DRC_EXTRA_OUT)-3 -j $(THREADS)

views-3:
	$(MAKE) --no-print-directory views $(V3_SIGNOFF_VARS)

views-commit-3:
	$(MAKE) --no-print-directory views-commit $(V3_SIGNOFF_VARS)

reports-3: v3-congestion
	$(MAKE) --no-print-directory reports $(V3_SIGNOFF_VARS)

# The synthesized 3.0 netlist against the 3.0 RTL
v3-equivalence-synth: EQ_DIR = $(realpath $(BUILD))/equivalence-v3-synth
v3-equivalence-synth: SYNTH_DIR = $(V3_DIR)/synth
v3-equivalence-synth: RTL_FILES = $(call design_files,$(V3_DESIGN))
v3-equivalence-synth:
	$(call need,$(V3_DIR)/synth/fkf.v)
	$(call equivalence,$(V3_DIR)/synth/fkf.v)

v3-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(V3_RESULTS)/6_final.v \
	    SCAN_CHAIN_LOG=$(V3_LOGS)/eco_3_scan.log CHECKS_DIR=$(V3_DIR)/checks

v3-xcheck:
	$(call need,$(V3_DIR)/synth/fkf.v)
	status=0; \
	$(call xcheck,$(V3_DIR)/checks/xcheck_rtl,$(call design_files,$(V3_DESIGN))) || status=1; \
	$(call xcheck,$(V3_DIR)/checks/xcheck_synth,$(V3_DIR)/synth/fkf.v) || status=1; \
	exit $$status

# Every unit testbench on the 3.0 sources
v3-unit:
	bash scripts/unit_benches.sh . $(V3_DIR)/unit $(ECO_JOBS) 3.0

# The 3.0 LEF against 2.0's, equal but for the antenna figures, the arcs
# of the 3.0 models against those of 2.0, a corner at a time, and the
# largest setup arc of each input group of the slow model
views-compare-3:
	$(call need,$(addprefix $(V3_DIR)/views/,fkf.lef fkf_slow.lib fkf_fast.lib))
	status=0; \
	python3 scripts/compare_lef.py --before views/2.0/fkf.lef --after $(V3_DIR)/views/fkf.lef || status=1; \
	for corner in slow fast; do \
	    python3 scripts/compare_liberty.py --before views/2.0/fkf_$$corner.lib \
	        --after $(V3_DIR)/views/fkf_$$corner.lib || status=1; \
	done; \
	python3 scripts/setup_arcs.py $(V3_DIR)/views/fkf_slow.lib || status=1; exit $$status

# ==========================================================================
# 3.0 RTL against 2.0 RTL
# ==========================================================================

# Release 3.0 changes the RTL of 2.0 only by eco/3.0/rtl.patch. The files
# that it names must differ from the 2.0 copy's, every other RTL file must
# equal it byte for byte, and the list of files must be the same.
V3_RTL_CHANGED = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' eco/3.0/rtl.patch)

equivalence-3-rtl: $(V2_SRC_DESIGN)
	bash scripts/same_rtl.sh $(V2_SRC) . $(V3_RTL_CHANGED)

# The comparison must fail on a copy of the checkout with one changed line.
test-equivalence-3-rtl: $(V2_SRC_DESIGN)
	rm -rf $(V3_DIR)/bad_rtl && mkdir -p $(V3_DIR)/bad_rtl
	cp -r design.json rtl $(V3_DIR)/bad_rtl/
	sed -i 's/read_addr <= read_request_addr;/read_addr <= ~read_request_addr;/' $(V3_DIR)/bad_rtl/rtl/fkf_regfile_port.sv
	! cmp -s rtl/fkf_regfile_port.sv $(V3_DIR)/bad_rtl/rtl/fkf_regfile_port.sv
	! bash scripts/same_rtl.sh $(V2_SRC) $(V3_DIR)/bad_rtl $(V3_RTL_CHANGED) > $(V3_DIR)/bad_rtl/compare.txt
	cat $(V3_DIR)/bad_rtl/compare.txt
	grep -qx 'RTL DIFFERS: rtl/fkf_regfile_port.sv' $(V3_DIR)/bad_rtl/compare.txt
	@echo "RTL comparison rejects a changed line"

# The 3.0 layout's picture, with the cells of the mends marked
v3-picture:
	$(call need,$(V3_RESULTS)/6_final.def)
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --eco $(V3_RESULTS)/6_final.def doc/images/fkf_v3_placed.png 1000
