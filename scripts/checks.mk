# ==========================================================================
# checks.mk: scan shift, reset, clock, register file and port checks
# ==========================================================================

CHECKS_DIR := $(BUILD)/checks
BAD_DIR    := $(CHECKS_DIR)/bad

include tools/xcheck.mk

.PHONY: scan-shift xcheck clock-report regfile-report test-own-checks

# These checks read the flow's saved stages as they stand and never start
# the flow. Each fails when a file it reads is missing.
define need
	@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
endef

# Thread count of the layout sessions
clock-report regfile-report test-own-checks: THREADS := 4

# ==========================================================================
# Scan shift
# ==========================================================================

SCAN_NETLIST   ?= $(FLOW_DIR)/placed.v
SCAN_CHAIN_LOG ?= $(LOGS)/3_6_place_repair_setup.log
SCAN_SHIFT      = python3 scripts/scan_shift/scan_shift.py --chain-log $(SCAN_CHAIN_LOG)

scan-shift:
	$(call need,$(SCAN_NETLIST) $(SCAN_CHAIN_LOG))
	mkdir -p $(CHECKS_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan_shift > $(CHECKS_DIR)/scan_shift.txt; \
	    status=$$?; cat $(CHECKS_DIR)/scan_shift.txt; exit $$status

# ==========================================================================
# Four-state reset
# ==========================================================================

# Both runs go ahead before the verdict, so a failing RTL run still shows
# the netlist's result.
xcheck:
	$(call need,$(NETLIST))
	status=0; \
	$(call xcheck,$(CHECKS_DIR)/xcheck_rtl,$(RTL_FILES)) || status=1; \
	$(call xcheck,$(CHECKS_DIR)/xcheck_synth,$(NETLIST)) || status=1; \
	exit $$status

# ==========================================================================
# Clock report
# ==========================================================================

CLOCK_STAGE    ?= $(RESULTS)/4_cts.odb
CLOCK_LIMIT_NS ?= 2.7
CLOCK_SPEF     ?=
CLOCK_REPORT    = $(call layout_script,scripts/clock_report.tcl,$(1),\
                      STAGE_ODB=$(3) STAGE_SDC=constraints/fkf_func.sdc STAGE_SPEF=$(CLOCK_SPEF) \
                      PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_CELLS) $(SLOW_SRAM)" \
                      CLOCK_LIMIT_NS=$(2) CLOCK_SINKS=$(1:.log=_sinks.tsv))

clock-report:
	$(call need,$(CLOCK_STAGE))
	mkdir -p $(CHECKS_DIR)
	$(call CLOCK_REPORT,$(CHECKS_DIR)/clock_report.log,$(CLOCK_LIMIT_NS),$(CLOCK_STAGE))
	sed -n '/^clk port drives/,$$p' $(CHECKS_DIR)/clock_report.log

# ==========================================================================
# Register file report
# ==========================================================================

FAST_CELLS := $(VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_SRAM  := $(VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib

REGFILE_STAGE     ?= $(RESULTS)/5_1_grt.odb
REGFILE_SPEF_SLOW ?=
REGFILE_SPEF_FAST ?=
REGFILE_REGION_DEF ?=
GRT_LOG           ?= $(LOGS)/5_1_grt.log
CONGESTION_REPORT ?= $(REPORTS)/congestion_final.rpt
REGFILE_REPORT     = $(call layout_script,scripts/regfile_report.tcl,$(1),\
                         STAGE_ODB=$(2) GRT_LOG=$(3) CONGESTION_REPORT=$(4) \
                         STAGE_SDC=constraints/fkf_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
                         STAGE_SPEF_SLOW=$(REGFILE_SPEF_SLOW) STAGE_SPEF_FAST=$(REGFILE_SPEF_FAST) REGION_DEF=$(REGFILE_REGION_DEF) \
                         SLOW_LIB_FILES="$(SLOW_CELLS) $(SLOW_SRAM)" \
                         FAST_LIB_FILES="$(FAST_CELLS) $(FAST_SRAM)")

regfile-report:
	$(call need,$(REGFILE_STAGE))
	mkdir -p $(CHECKS_DIR)
	$(call REGFILE_REPORT,$(CHECKS_DIR)/regfile_report.log,$(REGFILE_STAGE),$(GRT_LOG),$(CONGESTION_REPORT))
	sed -n '/^Region /,$$p' $(CHECKS_DIR)/regfile_report.log

# ==========================================================================
# Stream port report
# ==========================================================================

# $(1) log, $(2) corner, $(3) neighbor's port register arrival in ns,
# $(4) stage, $(5) SPEF or nothing for wires estimated from placement
STREAM_PORTS_REPORT = $(call layout_script,scripts/stream_ports.tcl,$(1),\
                          PORTS_CORNER=$(2) NEIGHBOR_NS=$(3) STAGE_ODB=$(4) STAGE_SPEF=$(5) \
                          STAGE_SDC=constraints/fkf_func.sdc PORTS_SDC=$(1:.log=.sdc) PLATFORM_DIR=$(PLATFORM_DIR) \
                          LIB_FILES="$(if $(filter fast,$(2)),$(FAST_CELLS) $(FAST_SRAM),$(SLOW_CELLS) $(SLOW_SRAM))")

# ==========================================================================
# Checks on bad inputs
# ==========================================================================

SCAN_CUT_FLOP    := \u_regfile.g_entry[0].value[10]$$_DFF_P_
SCAN_OPEN_MACRO  := \u_input_buffer.u_ib_a0.u_macro
BAD_STAGE        ?= $(RESULTS)/3_place.odb
CONGESTED        := $(BAD_DIR)/congested.odb
CONGESTED_LOG    := $(BAD_DIR)/congested_route.log
CONGESTED_RPT    := $(BAD_DIR)/congestion.rpt

# Each check must fail on its bad input, and for the reason planted there.
# The layout cases start from a placed stage, so they run before the clock
# tree and routing exist.
test-own-checks:
	$(call need,$(SCAN_NETLIST) $(SCAN_CHAIN_LOG) $(BAD_STAGE))
	mkdir -p $(BAD_DIR)

	@echo "Scan shift: one chain link cut"
	python3 scripts/scan_shift/bad_netlist.py --netlist $(SCAN_NETLIST) \
	    --out $(BAD_DIR)/scan_link.v --cut-link '$(SCAN_CUT_FLOP)'
	! $(SCAN_SHIFT) --netlist $(BAD_DIR)/scan_link.v --out $(BAD_DIR)/scan_link > $(BAD_DIR)/scan_link.txt
	grep 'SCAN SHIFT FAIL: chain' $(BAD_DIR)/scan_link.txt

	@echo "Scan shift: test_mode cut from one SRAM enable"
	python3 scripts/scan_shift/bad_netlist.py --netlist $(SCAN_NETLIST) \
	    --out $(BAD_DIR)/scan_enable.v --open-enable '$(SCAN_OPEN_MACRO)'
	! $(SCAN_SHIFT) --netlist $(BAD_DIR)/scan_enable.v --out $(BAD_DIR)/scan_enable > $(BAD_DIR)/scan_enable.txt
	grep 'SCAN SHIFT FAIL: u_ib_a0 was enabled during shift' $(BAD_DIR)/scan_enable.txt

	@echo "Four-state reset: skid buffer output valid without reset"
	sed -f tests/cases/xcheck_no_valid_reset.sed $(BASE_SRC)/rtl/fkf_skid.sv > $(BAD_DIR)/fkf_skid.sv
	! cmp -s $(BASE_SRC)/rtl/fkf_skid.sv $(BAD_DIR)/fkf_skid.sv
	! { $(call xcheck,$(BAD_DIR)/xcheck,$(patsubst $(BASE_SRC)/rtl/fkf_skid.sv,$(BAD_DIR)/fkf_skid.sv,$(RTL_FILES))); }
	grep -m 1 'res_valid is unknown' $(BAD_DIR)/xcheck/run.log

	@echo "Clock report: limit below the highest arrival"
	! ( $(call CLOCK_REPORT,$(BAD_DIR)/clock_report.log,0.5,$(BAD_STAGE)) )
	grep 'clk sinks above the 0.500 ns limit' $(BAD_DIR)/clock_report.log

	@echo "Clock report: sinks outside the planned windows (placed stage, no tree)"
	! ( $(call CLOCK_REPORT,$(BAD_DIR)/clock_window.log,2.7,$(BAD_STAGE)) )
	grep '^CLOCK FAIL: stream port registers .* outside the plan.s 2.55 to 2.70 ns$$' $(BAD_DIR)/clock_window.log
	grep '^CLOCK FAIL: core registers .* outside the plan.s 2.20 to 2.50 ns$$' $(BAD_DIR)/clock_window.log

	@echo "Register file report: routed with most of every layer blocked"
	$(call layout_script,tests/cases/congest_route.tcl,$(CONGESTED_LOG),\
	    STAGE_ODB=$(BAD_STAGE) CONGESTED_ODB=$(CONGESTED) CONGESTION_REPORT=$(CONGESTED_RPT))
	! ( $(call REGFILE_REPORT,$(BAD_DIR)/regfile_report.log,$(CONGESTED),$(CONGESTED_LOG),$(CONGESTED_RPT)) )
	grep 'inside region regfile_lane' $(BAD_DIR)/regfile_report.log

	@echo "Stream port report: neighbor's port registers at 7.0 ns"
	! ( $(call STREAM_PORTS_REPORT,$(BAD_DIR)/stream_ports.log,slow,7.0,$(BAD_STAGE),) )
	grep '^STREAM PORTS FAIL: setup slack -[0-9.]* ns on window in$$' $(BAD_DIR)/stream_ports.log

	@echo "Every check failed on its bad input"
