# ==========================================================================
# mend.mk: release 3.0 mends by functional ECO on the 3.0 base layout
# ==========================================================================

# The 3.0 base layout is the 2.0 netlist laid out by the 3.0 flow (run
# v3-23). The three mends of the 3.0 RTL (eco/3.0/rtl.patch) are wired into
# its routed database by the ECO stages of release 1.1, and the result, in
# $(V3_FLOW), is the 3.0 layout.
V3_BASE_VARS     = FLOW_DESIGN=$(V2_SRC_DESIGN) SYNTH_DIR=$(V3_BASE_DIR)/synth FLOW_DIR=$(V3_BASE_FLOW) \
                   FLOW_CONFIG=flow/config_3.mk FKF_CLK_PERIOD=$(V3_PERIOD) FKF_NEIGHBOR_TIMING=1 FKF_AHB_SETUP_ARC=2.8

# ==========================================================================
# Base layout
# ==========================================================================

# The base layout, rebuilt from the 2.0 copy of the sources, must equal
# v3-23's DEF byte for byte.
V3_BASE_DEF_SHA1 := 9049deda11037e5263636a9898c868d57aa2e6db

ifneq ($(FLOW_DIR),$(V3_BASE_FLOW))
$(V3_BASE_RESULTS)/6_final.gds: $(V3_PIN_DEF) $(V2_SRC_DESIGN)
	$(MAKE) --no-print-directory final $(V3_BASE_VARS)

$(addprefix $(V3_BASE_RESULTS)/6_final.,odb def v sdc): $(V3_BASE_RESULTS)/6_final.gds ;

$(V3_BASE_FLOW)/placed.def: $(V3_BASE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory $@ $(V3_BASE_VARS)
endif

.PHONY: v3-base-layout test-v3-base-layout
v3-base-layout: $(V3_BASE_RESULTS)/6_final.gds
	@echo "3.0 base DEF $(V3_BASE_RESULTS)/6_final.def: sha1 $$(sha1sum < $(V3_BASE_RESULTS)/6_final.def | cut -c 1-40)"
	test "$$(sha1sum < $(V3_BASE_RESULTS)/6_final.def | cut -c 1-40)" = $(V3_BASE_DEF_SHA1)

test-v3-base-layout: $(V3_BASE_RESULTS)/6_final.gds
	! $(MAKE) --no-print-directory v3-base-layout V3_BASE_DEF_SHA1=0000000000000000000000000000000000000000
	@echo "the 3.0 base layout check rejects another sum"

# ==========================================================================
# ECO stages
# ==========================================================================

# Each stage is a session on the saved database of the stage before, in the
# 3.0 flow folder, so make starts again from the stage whose input changed.
MEND_NETLIST := $(V3_DIR)/synth/fkf.v
MEND_DIR     := $(V3_DIR)/mend
MEND_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config_3.mk \
                    WORK_HOME=$(abspath $(V3_FLOW)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# $(1) script, $(2) log stem, then variables for the script
define mend_stage
	mkdir -p $(V3_RESULTS) $(V3_REPORTS)
	$(3) $(MEND_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null
	grep -q '^ECO [A-Z]* DONE' $(V3_LOGS)/$(2).log || (tail -40 $(V3_LOGS)/$(2).log; exit 1)
endef

ifneq ($(SYNTH_DIR),$(V3_DIR)/synth)
$(MEND_NETLIST): design.json $(call design_files,design.json) constraints/fkf_func.sdc tools/synth.tcl
	$(MAKE) --no-print-directory synth $(V3_VARS)
endif

$(V3_RESULTS)/eco_1_start.odb: $(V3_BASE_RESULTS)/6_final.odb $(V3_BASE_RESULTS)/6_final.sdc
	mkdir -p $(V3_RESULTS)
	cp $(V3_BASE_RESULTS)/6_final.sdc $(V3_RESULTS)/eco_1_start.sdc
	cp $< $@

# Registers and clock gates of the base whose next state or enable the
# mends change. The proof of the patched netlist against the 3.0 netlist
# shows that no other point changed.
MEND_CHANGED := u_egress.sat_running[*] u_sequencer.result_pending u_control.commit_pending u_control.compute_alive \
                u_control.acknowledge
MEND_GATES   := u_egress.u_count_gate.u_cell u_control.u_result_gate.u_cell

# Registers of the base whose asynchronous reset the mends change
MEND_RESETS  := u_control.acknowledge u_control.u_request_sync.*
MEND_PATCH   := $(MEND_DIR)/patch.txt

$(MEND_PATCH): $(MEND_NETLIST) $(V3_BASE_RESULTS)/6_final.v scripts/eco_patch.py eco/mend.mk
	mkdir -p $(dir $@)
	python3 scripts/eco_patch.py --new $(MEND_NETLIST) --old $(V3_BASE_RESULTS)/6_final.v --release 3.0 \
	    --liberty $(SLOW_CELLS) --liberty $(SLOW_SRAM) --spare 'spare_*' \
	    $(foreach register,$(MEND_CHANGED),--changed '$(register)') \
	    $(foreach gate,$(MEND_GATES),--changed-gate '$(gate)') \
	    $(foreach register,$(MEND_RESETS),--changed-reset '$(register)') --reuse-resets \
	    --out $@ > $(dir $@)/patch.log || (cat $(dir $@)/patch.log; exit 1)
	cat $(dir $@)/patch.log

$(V3_RESULTS)/eco_2_patch.odb: $(V3_RESULTS)/eco_1_start.odb $(MEND_PATCH) flow/eco_patch.tcl $(ECO_COMMON)
	rm -f $@
	$(call mend_stage,flow/eco_patch.tcl,eco_2_patch,\
	    ECO_PATCH=$(abspath $(MEND_PATCH)) ECO_REPORT=$(abspath $(V3_REPORTS))/eco_2_patch.txt)
	test -f $@

# The patched netlist against the synthesized 3.0 netlist, which
# v3-equivalence-synth proves against the 3.0 RTL. The base's spare flops
# stand unpaired, and no other register.
MEND_SYNTH_PROVED := $(V3_DIR)/synth/fkf.proved

$(MEND_SYNTH_PROVED): $(MEND_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory v3-equivalence-synth
	touch $@

$(V3_RESULTS)/eco_2_patch.proved: EQ_DIR = $(realpath $(BUILD))/equivalence-mend-patch
$(V3_RESULTS)/eco_2_patch.proved: $(V3_RESULTS)/eco_2_patch.odb $(MEND_SYNTH_PROVED)
	rm -f $@
	$(call equivalence_netlists,$(MEND_NETLIST),$(V3_RESULTS)/eco_2_patch.v,$(EQ_PROVEN_SPARES))
	touch $@

$(V3_RESULTS)/eco_3_scan.odb: $(V3_RESULTS)/eco_2_patch.proved flow/eco_scan.tcl $(ECO_COMMON)
	rm -f $@
	$(call mend_stage,flow/eco_scan.tcl,eco_3_scan,ECO_REPORT=$(abspath $(V3_REPORTS))/eco_3_scan.txt)
	test -f $@

$(V3_RESULTS)/eco_4_place.odb: $(V3_RESULTS)/eco_3_scan.odb flow/eco_place.tcl $(ECO_COMMON)
	rm -f $@
	$(call mend_stage,flow/eco_place.tcl,eco_4_place,ECO_REPORT=$(abspath $(V3_REPORTS))/eco_4_place.txt)
	test -f $@

# The base keeps its spare cells, and the mends take none.
$(V3_RESULTS)/eco_6_route.odb: $(V3_RESULTS)/eco_4_place.odb flow/eco_route.tcl $(ECO_COMMON)
	rm -f $@
	cp $(V3_RESULTS)/eco_4_place.odb $(V3_RESULTS)/eco_5_spares.odb
	$(call mend_stage,flow/eco_route.tcl,eco_6_route,ECO_REPORT=$(abspath $(V3_REPORTS))/eco_6_route.txt)
	test -f $@

# The repair reads the port budgets on its extraction and repairs new
# paths that keep less than 0.1 ns of setup. Its shift round pads new scan
# hops to 0.16 ns of hold, above 2.0's worst hold slack, since the routed
# hops come out tighter than the functional round saw them.
$(V3_RESULTS)/6_1_fill.odb: $(V3_RESULTS)/eco_6_route.odb flow/eco_repair.tcl $(ECO_COMMON) \
                            constraints/fkf_func.sdc constraints/fkf_shift.sdc
	rm -f $@
	$(call mend_stage,flow/eco_repair.tcl,eco_7_repair,ECO_REPORT=$(abspath $(V3_REPORTS))/eco_7_repair.txt \
	    ECO_SDC_ON_EXTRACTION=1 ECO_REPAIR_SETUP_MARGIN=0.1 ECO_SHIFT_HOLD_MARGIN=0.16)
	test -f $@

# The stock final step takes its SDC from the routed stage's, so the
# repaired SDC stands in for it.
$(V3_RESULTS)/6_final.def: $(V3_RESULTS)/6_1_fill.odb
	cp $(V3_RESULTS)/6_1_fill.sdc $(V3_RESULTS)/5_route.sdc
	$(MEND_ORFS) do-6_final.sdc do-6_report

$(V3_RESULTS)/6_final.gds: $(V3_RESULTS)/6_final.def
	$(MEND_ORFS) do-gds

$(addprefix $(V3_RESULTS)/6_final.,odb v sdc spef): $(V3_RESULTS)/6_final.def

.PHONY: v3-mend v3-congestion
v3-mend: $(V3_RESULTS)/6_final.gds

# The ECO's incremental route prints no congestion table, so the finished
# layout is routed globally once more, in a session that saves nothing, for
# the register file report, which takes its regions from the base's
# placement.
MEND_CONGESTION := $(V3_DIR)/congestion

v3-congestion:
	$(call need,$(V3_RESULTS)/6_final.odb)
	mkdir -p $(MEND_CONGESTION)
	$(call layout_script,scripts/global_congestion.tcl,$(MEND_CONGESTION)/global_route.log,\
	    STAGE_ODB=$(V3_RESULTS)/6_final.odb CONGESTION_REPORT=$(MEND_CONGESTION)/congestion.rpt $(ACCESS_ROUTING))
	grep -q '^GLOBAL CONGESTION DONE' $(MEND_CONGESTION)/global_route.log
	grep '^Total ' $(MEND_CONGESTION)/global_route.log | tail -1
