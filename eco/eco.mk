# ==========================================================================
# eco.mk: release 1.1 by functional ECO on the routed 1.0 layout
# ==========================================================================

# The 1.1 sources are a copy written by eco/sources.mk, and the 1.1 layout
# starts from the routed 1.0 database.
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/fkf.v
BASE_RESULTS := $(RESULTS)

.PHONY: eco-synth eco-equivalence-synth

# ==========================================================================
# Synthesis of 1.1
# ==========================================================================

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_DESIGN) constraints/fkf_func.sdc tools/synth.tcl
	$(call synthesize,$(ECO_SYNTH),$(LANES))

# The synthesized 1.1 netlist against the 1.1 RTL, as for 1.0
eco-equivalence-synth: EQ_DIR = $(realpath $(BUILD))/equivalence-eco-synth
eco-equivalence-synth: SYNTH_DIR = $(ECO_SYNTH)
eco-equivalence-synth: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence-synth: $(ECO_NETLIST)
	$(call equivalence,$(ECO_NETLIST))

# ==========================================================================
# Spare cells
# ==========================================================================

# The spare stage alone on the 1.0 layout, before it joins the chain. The
# DEF written from its result is held to the 1.0 DEF: every 1.0 component
# keeps its place, orientation and status, only the fillers that the
# report lists are gone, and every new component is a spare.
SPARES_BASE  := $(BASE_RESULTS)/6_final
SPARES_TRIAL := $(ECO_DIR)/spares_trial
SPARES_BAD   := $(ECO_DIR)/spares_bad

# $(1) input database, $(2) folder of the result, its report and its log
SPARES_STAGE = $(call layout_script,flow/eco_spares.tcl,$(2)/spares.log,\
                   ECO_IN=$(1) ECO_OUT=$(2)/spares.odb ECO_REPORT=$(2)/spares.txt PLATFORM_DIR=$(PLATFORM_DIR))
SPARES_DIFF  = python3 scripts/placement_diff.py --before $(SPARES_BASE).def --added spare_ \
                   --removable 'sg13g2_fill_*' --removed-list $(SPARES_TRIAL)/spares.txt

.PHONY: eco-spares-trial test-eco-spares eco-spares-picture eco-picture

eco-spares-trial test-eco-spares: THREADS := 2

eco-spares-trial:
	$(call need,$(SPARES_BASE).odb $(SPARES_BASE).def)
	rm -rf $(SPARES_TRIAL) && mkdir -p $(SPARES_TRIAL)
	$(call SPARES_STAGE,$(SPARES_BASE).odb,$(SPARES_TRIAL))
	$(call layout_script,flow/write_def.tcl,$(SPARES_TRIAL)/write_def.log,\
	    STAGE_ODB=$(SPARES_TRIAL)/spares.odb STAGE_DEF=$(SPARES_TRIAL)/spares.def \
	    STAGE_VERILOG=$(SPARES_TRIAL)/spares.v)
	grep -v '^  filler removed: ' $(SPARES_TRIAL)/spares.txt
	$(SPARES_DIFF) --after $(SPARES_TRIAL)/spares.def > $(SPARES_TRIAL)/placement_diff.txt; \
	    status=$$?; cat $(SPARES_TRIAL)/placement_diff.txt; exit $$status

# The stage must fail on a 1.0 database whose tail port cells have lost
# their unit's name, and leave no database. The DEF comparison must fail on
# the trial's DEF with one 1.0 cell moved by a site and another turned.
test-eco-spares:
	$(call need,$(SPARES_BASE).odb $(SPARES_BASE).def $(SPARES_TRIAL)/spares.def $(SPARES_TRIAL)/spares.txt)
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)

	@echo "Spare stage: no cell of the tail port"
	$(call layout_script,tests/cases/spares_unit_renamed.tcl,$(SPARES_BAD)/rename.log,\
	    STAGE_ODB=$(SPARES_BASE).odb STAGE_OUT=$(SPARES_BAD)/renamed.odb STAGE_UNIT=u_tail_port.)
	! ( $(call SPARES_STAGE,$(SPARES_BAD)/renamed.odb,$(SPARES_BAD)) ) > /dev/null
	test ! -e $(SPARES_BAD)/spares.odb
	grep '^SPARES FAIL: cluster tail_port: u_tail_port\.\* matches no cell$$' $(SPARES_BAD)/spares.txt
	grep '^SPARES CHECK FAIL: ' $(SPARES_BAD)/spares.txt

	@echo "Placement diff: one 1.0 cell moved, one turned"
	sed -f tests/cases/spares_moved_cells.sed $(SPARES_TRIAL)/spares.def > $(SPARES_BAD)/moved.def
	! cmp -s $(SPARES_TRIAL)/spares.def $(SPARES_BAD)/moved.def
	! $(SPARES_DIFF) --after $(SPARES_BAD)/moved.def > $(SPARES_BAD)/moved.txt
	cat $(SPARES_BAD)/moved.txt
	grep -q '^PLACEMENT DIFF FAIL: 1 components moved (u_lane._06676_)$$' $(SPARES_BAD)/moved.txt
	grep -q '^PLACEMENT DIFF FAIL: 1 components changed orientation (u_mask._3069_)$$' $(SPARES_BAD)/moved.txt
	@echo "spare stage and placement diff reject their bad inputs"

# The placement picture with the ECO's cells and the spares drawn over the
# 1.0 cells: of the trial, and of the ECO's final layout.
ECO_FINAL_DEF ?= $(ECO_DIR)/flow/results/ihp-sg13g2/fkf/base/6_final.def

eco-spares-picture:
	$(call need,$(SPARES_TRIAL)/spares.def)
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --eco $(SPARES_TRIAL)/spares.def $(SPARES_TRIAL)/spares.png 1000

eco-picture:
	$(call need,$(ECO_FINAL_DEF))
	$(KLAYOUT_PYTHON) scripts/placement_picture.py --eco $(ECO_FINAL_DEF) doc/images/fkf_eco_placed.png 1000

# ==========================================================================
# Layout chain
# ==========================================================================

# Each stage is a session on the saved database of the stage before, so
# make starts again from the stage whose input changed. The last steps are
# the stock flow's own, in the ECO's flow folder.
ECO_FLOW    := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results/ihp-sg13g2/fkf/base
ECO_LOGS    := $(ECO_FLOW)/logs/ihp-sg13g2/fkf/base
ECO_REPORTS := $(ECO_FLOW)/reports/ihp-sg13g2/fkf/base
ECO_ORFS     = $(ORFS) WORK_HOME=$(abspath $(ECO_FLOW))
ECO_COMMON  := flow/eco_common.tcl

# $(1) script, $(2) log stem, then variables for the script. The stock
# flow's run target keeps no exit status, so the stage's last line is
# searched for.
define eco_stage
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(3) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null
	grep -q '^ECO [A-Z]* DONE' $(ECO_LOGS)/$(2).log || (tail -40 $(ECO_LOGS)/$(2).log; exit 1)
endef

.PHONY: eco eco-start eco-patch eco-scan eco-place eco-spares eco-route eco-repair

# ==========================================================================
# Start
# ==========================================================================

eco-start: $(ECO_RESULTS)/eco_1_start.odb

$(ECO_RESULTS)/eco_1_start.odb: $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_1_start.sdc
	cp $< $@

# ==========================================================================
# Patch
# ==========================================================================

# Registers of 1.0 whose next state the patch changes. make eco-changed
# compares the 1.0 netlist with the 1.1 one and lists those that differ,
# and the proof of the patched netlist shows that no other register changed.
# data_write keeps its cone, since a write to the new offset is an error in
# both releases.
ECO_CHANGED := u_control.hreadyout u_control.hresp u_control.data_index[*] \
               $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11,u_control.hrdata[$(bit)])
ECO_PATCH   := $(ECO_DIR)/patch/patch.txt

$(ECO_PATCH): $(ECO_NETLIST) $(BASE_RESULTS)/6_final.v scripts/eco_patch.py eco/eco.mk
	mkdir -p $(dir $@)
	python3 scripts/eco_patch.py --new $(ECO_NETLIST) --old $(BASE_RESULTS)/6_final.v \
	    --liberty $(SLOW_CELLS) --liberty $(SLOW_SRAM) $(foreach register,$(ECO_CHANGED),--changed '$(register)') \
	    --out $@ > $(dir $@)/patch.log || (cat $(dir $@)/patch.log; exit 1)
	cat $(dir $@)/patch.log

eco-patch: $(ECO_RESULTS)/eco_2_patch.proved

$(ECO_RESULTS)/eco_2_patch.odb: $(ECO_RESULTS)/eco_1_start.odb $(ECO_PATCH) flow/eco_patch.tcl $(ECO_COMMON)
	rm -f $@
	$(call eco_stage,flow/eco_patch.tcl,eco_2_patch,\
	    ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_REPORT=$(abspath $(ECO_REPORTS))/eco_2_patch.txt)
	test -f $@

# The patched netlist against the synthesized 1.1 netlist, which
# eco-equivalence-synth proves against the 1.1 RTL, so the two close the
# chain. The scan stage waits for both.
ECO_SYNTH_PROVED := $(ECO_SYNTH)/fkf.proved

$(ECO_SYNTH_PROVED): $(ECO_NETLIST)
	rm -f $@
	$(MAKE) --no-print-directory eco-equivalence-synth
	touch $@

$(ECO_RESULTS)/eco_2_patch.proved: EQ_DIR = $(realpath $(BUILD))/equivalence-eco-patch
$(ECO_RESULTS)/eco_2_patch.proved: $(ECO_RESULTS)/eco_2_patch.odb $(ECO_SYNTH_PROVED)
	rm -f $@
	$(call equivalence_netlists,$(ECO_NETLIST),$(ECO_RESULTS)/eco_2_patch.v,$(EQ_PROVEN))
	touch $@

# The 1.0 netlist against the 1.1 one. The points that differ must all be
# registers of ECO_CHANGED. Points that read the new registers cannot be
# paired, and the run says how many.
.PHONY: eco-changed
eco-changed: EQ_DIR = $(realpath $(BUILD))/equivalence-eco-changed
eco-changed: $(ECO_NETLIST) $(BASE_RESULTS)/6_final.v
	$(call equivalence_netlists,$(ECO_NETLIST),$(BASE_RESULTS)/6_final.v,$(EQ_POINTS) > $(abspath $(ECO_DIR))/changed.txt)
	cat $(ECO_DIR)/changed.txt
	grep -q '^verdict: ' $(ECO_DIR)/changed.txt
	for register in $$(sed -n 's/^differs: \([^ $$]*\).*/\1/p' $(ECO_DIR)/changed.txt); do \
	    echo '$(ECO_CHANGED)' | tr ' ' '\n' | sed 's/\[\*\]/[*/' | \
	        awk -v name="$$register" 'BEGIN { found = 0 } { pattern = $$0; sub(/\[\*$$/, "[", pattern); \
	            if (name == $$0 || (substr($$0, length($$0) - 1) == "[*" && index(name, pattern) == 1)) found = 1 } \
	            END { exit !found }' || { echo "ECO CHANGED FAIL: $$register is not in ECO_CHANGED"; exit 1; }; \
	done
	@echo "ECO CHANGED PASS: every register that differs is patched"

# ==========================================================================
# Scan
# ==========================================================================

# The stage's log holds the chain lengths in the form that the scan shift
# check reads.
ECO_CHAIN_LOG := $(ECO_LOGS)/eco_3_scan.log

eco-scan: $(ECO_RESULTS)/eco_3_scan.odb

$(ECO_RESULTS)/eco_3_scan.odb: $(ECO_RESULTS)/eco_2_patch.proved flow/eco_scan.tcl $(ECO_COMMON)
	rm -f $@
	$(call eco_stage,flow/eco_scan.tcl,eco_3_scan,ECO_REPORT=$(abspath $(ECO_REPORTS))/eco_3_scan.txt)
	test -f $@

# ==========================================================================
# Placement
# ==========================================================================

eco-place: $(ECO_RESULTS)/eco_4_place.odb

$(ECO_RESULTS)/eco_4_place.odb: $(ECO_RESULTS)/eco_3_scan.odb flow/eco_place.tcl $(ECO_COMMON)
	rm -f $@
	$(call eco_stage,flow/eco_place.tcl,eco_4_place,ECO_REPORT=$(abspath $(ECO_REPORTS))/eco_4_place.txt)
	test -f $@

# ==========================================================================
# Spares
# ==========================================================================

# The spare cells are placed by flow/eco_spares.tcl, a session that reads
# ECO_IN and writes ECO_OUT and ECO_REPORT. Until that script exists the
# stage passes its input on unchanged.
ECO_SPARES := $(wildcard flow/eco_spares.tcl)

eco-spares: $(ECO_RESULTS)/eco_5_spares.odb

$(ECO_RESULTS)/eco_5_spares.odb: $(ECO_RESULTS)/eco_4_place.odb $(ECO_SPARES)
	rm -f $@
ifneq ($(ECO_SPARES),)
	$(call layout_script,$(ECO_SPARES),$(ECO_LOGS)/eco_5_spares.log,\
	    ECO_IN=$< ECO_OUT=$@ ECO_REPORT=$(ECO_REPORTS)/eco_5_spares.txt)
else
	cp $< $@
	echo "flow/eco_spares.tcl does not exist, so no spare cells were placed" > $(ECO_REPORTS)/eco_5_spares.txt
endif
	test -f $@

# ==========================================================================
# Routing
# ==========================================================================

eco-route: $(ECO_RESULTS)/eco_6_route.odb

$(ECO_RESULTS)/eco_6_route.odb: $(ECO_RESULTS)/eco_5_spares.odb flow/eco_route.tcl $(ECO_COMMON)
	rm -f $@
	$(call eco_stage,flow/eco_route.tcl,eco_6_route,ECO_REPORT=$(abspath $(ECO_REPORTS))/eco_6_route.txt)
	test -f $@

# ==========================================================================
# Timing of each stage
# ==========================================================================

# Each stage is timed on its extracted wires in both modes, one session a
# mode with both corners, as sign-off reads them. The table of each stage
# goes beside its report.
ECO_STAGES := eco_1_start eco_2_patch eco_3_scan eco_4_place eco_6_route 6_1_fill

.PHONY: eco-timing
eco-timing: $(foreach stage,$(ECO_STAGES),$(ECO_REPORTS)/$(stage)_timing.txt)
	cat $^

ECO_UNROUTED_STAGES := eco_2_patch eco_3_scan eco_4_place
$(foreach stage,$(ECO_STAGES),$(ECO_REPORTS)/$(stage)_timing.txt): ECO_UNROUTED = 0
$(foreach stage,$(ECO_UNROUTED_STAGES),$(ECO_REPORTS)/$(stage)_timing.txt): ECO_UNROUTED = 1

$(ECO_REPORTS)/%_timing.txt: $(ECO_RESULTS)/%.odb flow/eco_timing.tcl $(ECO_COMMON) \
                             constraints/fkf_func.sdc constraints/fkf_shift.sdc
	$(call eco_stage,flow/eco_timing.tcl,$*_timing_func,ECO_STAGE=$* ECO_MODE=func ECO_UNROUTED=$(ECO_UNROUTED) \
	    ECO_MODE_SDC=$(CURDIR)/constraints/fkf_func.sdc ECO_TIMING_OUT=$(abspath $(@:.txt=_func.txt)))
	$(call eco_stage,flow/eco_timing.tcl,$*_timing_shift,ECO_STAGE=$* ECO_MODE=shift ECO_UNROUTED=$(ECO_UNROUTED) \
	    ECO_MODE_SDC=$(CURDIR)/constraints/fkf_shift.sdc ECO_TIMING_OUT=$(abspath $(@:.txt=_shift.txt)))
	cat $(@:.txt=_func.txt) $(@:.txt=_shift.txt) > $@

# ==========================================================================
# Repair, final report and GDS
# ==========================================================================

eco-repair: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_6_route.odb flow/eco_repair.tcl $(ECO_COMMON) \
                             constraints/fkf_func.sdc constraints/fkf_shift.sdc
	rm -f $@
	$(call eco_stage,flow/eco_repair.tcl,eco_7_repair,ECO_REPORT=$(abspath $(ECO_REPORTS))/eco_7_repair.txt)
	test -f $@

# The stock final step takes its SDC from the routed stage's, so the
# repaired SDC stands in for it.
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

# The final report writes the database, the netlist and the SDC beside the
# DEF, and the 1.2 layout starts from them.
$(addprefix $(ECO_RESULTS)/6_final.,odb v sdc): $(ECO_RESULTS)/6_final.def

eco: $(ECO_RESULTS)/6_final.gds

# ==========================================================================
# Checks of the ECO layout
# ==========================================================================

# The scan shift check on the final netlist with the chain lengths of the
# scan stage, and the clock insertion and stream port reports on the
# extraction of the ECO's timing sign-off run.
ECO_SIGNOFF_LAYOUT := $(BUILD)/signoff/eco-layout
ECO_SIGNOFF_TIMING := $(BUILD)/signoff/eco-timing
ECO_CHECKS = --only frozen,equiv,structure,placement,routing,antenna
ECO_TIMING_CHECKS = --only slack,electrical,clocks,crossings

.PHONY: eco-scan-shift eco-signoff eco-reports

eco-scan-shift: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	    SCAN_CHAIN_LOG=$(ECO_CHAIN_LOG) CHECKS_DIR=$(ECO_DIR)/checks

# Sign-off of the layout while the bench checks wait for their testbench
# patch. Both runs go ahead before the verdict. The goals are left out,
# since the limits' bench figure needs the bench.
eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_PROVED)
	status=0; \
	signoff run signoff/fkf_eco.toml $(ECO_CHECKS) --out $(ECO_SIGNOFF_LAYOUT) -j $(THREADS) || status=1; \
	signoff run signoff/fkf_eco.toml $(ECO_TIMING_CHECKS) --out $(ECO_SIGNOFF_TIMING) -j $(THREADS) || status=1; \
	exit $$status

eco-reports:
	status=0; \
	for report in report-clock report-ports; do \
	    $(MAKE) --no-print-directory $$report VIEWS_FLOW=$(ECO_FLOW) SIGNOFF_OUT=$(ECO_SIGNOFF_TIMING) \
	        REPORTS_DIR=$(ECO_DIR)/reports > $(ECO_DIR)/$$report.log 2>&1 || status=1; \
	done; \
	exit $$status

# ==========================================================================
# Checks of the 1.1 testbench
# ==========================================================================

ECO_JOBS    ?= 4
ECO_VECTORS := $(ECO_DIR)/vectors
ECO_MUTANTS := $(ECO_DIR)/mutants
ECO_UNIT    := $(abspath $(ECO_DIR))/unit
UNIT_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: eco-vectors test-eco-vectors eco-mutants test-eco-mutants eco-unit

# Every vector file of the patched copy, written again by its patched
# generators in a scratch copy and compared byte for byte
eco-vectors: $(ECO_DESIGN)
	bash scripts/check_vectors.sh $(ECO_SRC) $(ECO_VECTORS)

test-eco-vectors: $(ECO_DESIGN)
	rm -rf $(ECO_DIR)/stale && mkdir -p $(ECO_DIR)/stale
	cp -r $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_DIR)/stale/
	echo 0000000000000000 >> $(ECO_DIR)/stale/tests/cases/extremes.mem
	bash scripts/check_vectors.sh $(ECO_DIR)/stale $(ECO_DIR)/stale-vectors > $(ECO_DIR)/stale.txt; test $$? -eq 1
	grep -q '^FAIL: extremes.mem differs' $(ECO_DIR)/stale.txt
	@echo "vector check rejects a stale vector file"

# Mutants of the SAT_COUNT logic, one at a time, against the runs that
# check the count. Every mutant must be caught.
eco-mutants: $(ECO_DESIGN)
	python3 scripts/eco_mutants.py $(ECO_SRC)/tests/cases/sat_count_mutants.txt $(ECO_SRC) $(ECO_MUTANTS) \
	    --jobs $(ECO_JOBS)

test-eco-mutants: $(ECO_DESIGN)
	python3 scripts/eco_mutants.py $(ECO_SRC)/tests/cases/sat_count_noop_mutant.txt $(ECO_SRC) \
	    $(ECO_DIR)/mutants-noop --jobs $(ECO_JOBS) > $(ECO_DIR)/mutants-noop.txt; test $$? -eq 1
	grep -q '^SURVIVED reset_value_in_hex' $(ECO_DIR)/mutants-noop.txt
	@echo "mutant run rejects a mutant that changes nothing"

# Unit benches of the two units whose ports changed, run from the patched
# copy, which holds their vectors
eco-unit: $(ECO_DESIGN)
	rm -rf $(ECO_UNIT) && mkdir -p $(ECO_UNIT)
	cd $(ECO_SRC) && verilator --binary --timing -j $(ECO_JOBS) -Wno-SPECIFYIGN --top-module fkf_control_tb \
	    -Mdir $(ECO_UNIT)/control tests/unit/fkf_control_tb.sv rtl/fkf_control.sv rtl/fkf_sync.sv \
	    rtl/fkf_reset_sync.sv rtl/fkf_clock_gate.sv $(UNIT_CELLS) > $(ECO_UNIT)/control_build.log 2>&1
	cd $(ECO_SRC) && verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal -Wno-SPECIFYIGN --top-module fkf_egress_tb \
	    -Mdir $(ECO_UNIT)/egress tests/unit/fkf_egress_tb.sv rtl/fkf_skid.sv rtl/fkf_egress.sv \
	    rtl/fkf_clock_gate.sv $(UNIT_CELLS) > $(ECO_UNIT)/egress_build.log 2>&1
	for run in "control +seed=1" "control +seed=2" "egress +seed=1" "egress +stall=0"; do \
	    set -- $$run; \
	    (cd $(ECO_SRC) && $(ECO_UNIT)/$$1/Vfkf_$$1_tb $$2) > "$(ECO_UNIT)/$$1_$${2#+}.log" 2>&1 \
	        && grep -q '^BENCH PASS$$' "$(ECO_UNIT)/$$1_$${2#+}.log" \
	        || { echo "FAIL $$run, see $(ECO_UNIT)/$$1_$${2#+}.log"; exit 1; }; \
	    echo "pass $$run"; \
	done
