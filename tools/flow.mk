# ==========================================================================
# flow.mk: tool commands for synthesis, layout and equivalence
# ==========================================================================

THREADS  ?= 8
GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck

VIEWS      := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM       := RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_CELLS := $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM  := $(VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib

# ==========================================================================
# Synthesis
# ==========================================================================

# gatesyn reads the SDC with the sign-off helper it sources, from
# /opt/signoff. Its log goes beside the netlist.
define synthesize
	mkdir -p $(1)
	$(GATESYN) tools/synth.tcl $(1) $(2) constraints/fkf_func.sdc $(RTL_FILES) \
	    > $(1)/synth.log 2>&1 || (tail -40 $(1)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log || true
endef

# ==========================================================================
# Layout
# ==========================================================================

# The stock flow runs each stage by its do- target, so this Makefile keeps
# the dependencies and the flow never redoes a stage that is up to date.
FLOW_CONFIG ?= flow/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
           WORK_HOME=$(abspath $(FLOW_DIR)) \
           OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, which broke the planned arrival groups. flow/cts.tcl adds these.
export CTS_TREE_ARGS = -max_skew 0.1

# A script on a saved stage, with its log beside the result.
# $(1) script, $(2) log, then variables for the script.
define layout_script
	$(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	    || (tail -40 $(2); exit 1)
endef

# ==========================================================================
# Equivalence
# ==========================================================================

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below. The scan outputs are
# taken off both sides and scan_en is held at 0. Only a run in which every
# compare point is proven and the certificate is checked passes.
EQ_DIR := $(realpath $(BUILD))/eqcheck
EQ_JOB ?= tools/eqcheck.yaml

define equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top fkf -G LANES=$(LANES) --lib $(SLOW_CELLS) --lib $(SLOW_SRAM) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt \
	    -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	perl -0pe 's/^(\s*)output (\[7:0\] )?scan_out;/$$1wire $$2scan_out;/m; \
	    s/(module fkf\s*\([^;]*?)\bscan_out,\s*/$$1/s; s/(module fkf\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s' \
	    $(1) > $(EQ_DIR)/in/netlist.v
	! grep -q '^\s*output.*scan_out' $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIB_CELLS@|$(SLOW_CELLS)|' -e 's|@LIB_SRAM@|$(SLOW_SRAM)|' \
	    -e 's|@THREADS@|$(THREADS)|' $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -20 eqcheck.log; \
	    python3 $(CURDIR)/tools/eqcheck_report.py $$status report.json job.log
endef

# A netlist from elsewhere, in a folder of its own, with nothing rebuilt:
# make equivalence-netlist EQ_NETLIST=FILE EQ_DIR=DIR
.PHONY: equivalence-netlist
equivalence-netlist:
	test -f "$(EQ_NETLIST)"
	$(call equivalence,$(EQ_NETLIST))

# A netlist against another, such as a layout netlist against the
# synthesized one that a proof of its own holds to the RTL. Registers pair
# by name and the tree's copies of a clock gate are allowed, which the RTL
# job above cannot pair. The scan outputs are taken off both sides.
# $(1) golden netlist, $(2) netlist, $(3) checker of the report
EQ_NETLIST_JOB ?= tools/eqcheck_netlist.yaml
SCAN_OUT_OFF = perl -0pe 's/^(\s*)output (\[7:0\] )?scan_out;/$$1wire $$2scan_out;/m; \
    s/(module fkf\s*\([^;]*?)\bscan_out,\s*/$$1/s; s/(module fkf\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s'

define equivalence_netlists
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SCAN_OUT_OFF) $(1) > $(EQ_DIR)/in/golden.v
	$(SCAN_OUT_OFF) $(2) > $(EQ_DIR)/in/netlist.v
	! grep -q '^\s*output.*scan_out' $(EQ_DIR)/in/golden.v $(EQ_DIR)/in/netlist.v
	sed -e 's|@LIB_CELLS@|$(SLOW_CELLS)|' -e 's|@LIB_SRAM@|$(SLOW_SRAM)|' \
	    -e 's|@THREADS@|$(THREADS)|' $(EQ_NETLIST_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -4 eqcheck.log | cut -c 1-400; \
	    $(3)
endef

# Only a full proof passes.
EQ_PROVEN = python3 $(CURDIR)/tools/eqcheck_report.py $$status report.json job.log

# The same, where the netlist holds a layout's spare flops
EQ_PROVEN_SPARES = python3 $(CURDIR)/tools/eqcheck_report.py --spares in/netlist.v $$status report.json job.log

# That allowance must fail on the proof of the 3.0 mends once one spare flop
# of its netlist is renamed, so that one unpaired register is not a spare.
EQ_SPARES_DIR ?= $(realpath $(BUILD))/equivalence-mend-patch

.PHONY: test-equivalence-spares
test-equivalence-spares:
	$(call need,$(EQ_SPARES_DIR)/report.json $(EQ_SPARES_DIR)/job.log $(EQ_SPARES_DIR)/in/netlist.v)
	cd $(EQ_SPARES_DIR) && python3 $(CURDIR)/tools/eqcheck_report.py --spares in/netlist.v 0 report.json job.log
	perl -0pe 's/(\n\s*sg13g2_s?dfrbpq?_\d+\s+)spare_/$${1}renamed_/' $(EQ_SPARES_DIR)/in/netlist.v > $(EQ_SPARES_DIR)/renamed.v
	test $$(grep -c 'renamed_' $(EQ_SPARES_DIR)/renamed.v) -eq 1
	cd $(EQ_SPARES_DIR) && ! python3 $(CURDIR)/tools/eqcheck_report.py --spares renamed.v 0 report.json job.log
	@echo "the spare allowance rejects an unpaired register that is not a spare"

# A run that is meant to find differences: the registers whose next state
# differs are listed, and an undecided point fails.
EQ_POINTS = python3 $(CURDIR)/tools/eqcheck_points.py report.json

# This include comes before the Makefile's first target, which stays the
# default goal.
.DEFAULT_GOAL :=
