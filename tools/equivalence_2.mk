# ==========================================================================
# equivalence_2.mk: release 2.0 RTL against release 1.2 RTL
# ==========================================================================

V2_DESIGN   ?= $(V2_SRC_DESIGN)
V2_RTL_FILES = $(call design_files,$(V2_DESIGN))

YOSYS       ?= yosys
EQ2_THREADS ?= 4
EQ2_BUDGET  ?= 600

EQ2_DIR   := $(realpath $(BUILD))/equivalence-2
EQ2_WORDS := $(EQ2_DIR)/words
EQ2_IN    := $(EQ2_DIR)/in
EQ2_BAD   := $(EQ2_DIR)/bad/rtl

.PHONY: equivalence-2-rtl test-equivalence-2-rtl

# ==========================================================================
# Gate netlists of the RTL
# ==========================================================================

# eqcheck reads word cells only in a golden under coarse_cells, which takes
# neither a candidate of word cells nor free registers. Each reference is
# lowered to Yosys's gate cells by techmap alone, with no optimization, and
# written twice: with its x as written (.v), for a golden, and with every x
# as 0 (_zero.v), because a candidate may hold no x. The zero-width wires
# that techmap leaves are unused, and eqcheck refuses them.
eq2_lower = read_liberty -lib $(SLOW_CELLS); read_liberty -lib $(SLOW_SRAM); \
            read_verilog -icells $(EQ2_WORDS)/$(1).v; hierarchy -top fkf; techmap; \
            write_verilog -noattr -noexpr $(EQ2_IN)/$(1).v; setundef -zero; \
            write_verilog -noattr -noexpr $(EQ2_IN)/$(1)_zero.v

# $(1) name, $(2) RTL files
define eq2_netlist
	@test -n "$(realpath $(BUILD))" || { echo "$(BUILD) is missing"; exit 1; }
	mkdir -p $(EQ2_WORDS) $(EQ2_IN)
	$(GATESYN) ref --top fkf -G LANES=$(LANES) --threads $(EQ2_THREADS) \
	    --lib $(SLOW_CELLS) --lib $(SLOW_SRAM) --findings $(EQ2_WORDS)/$(1).findings \
	    -o $(EQ2_WORDS)/$(1).v $(2) > $(EQ2_WORDS)/$(1).log 2>&1 \
	    || (tail -20 $(EQ2_WORDS)/$(1).log; exit 1)
	$(YOSYS) -q -l $(EQ2_WORDS)/$(1).lower.log -p '$(call eq2_lower,$(1))' > /dev/null \
	    || (tail -20 $(EQ2_WORDS)/$(1).lower.log; exit 1)
	sed -i '/^ *wire \[-1:0\] [^ ]*;$$/d' $(EQ2_IN)/$(1).v $(EQ2_IN)/$(1)_zero.v
endef

# A netlist is rebuilt when its file list changes too, such as on another
# V2_DESIGN whose files are older than the netlist. The list is written
# only when it changes.
.PHONY: eq2-lists
eq2-lists:

$(EQ2_DIR)/release_1_2.files: eq2-lists
	@mkdir -p $(EQ2_DIR)
	@echo 'LANES=$(LANES) $(METAL_RTL_FILES)' | cmp -s - $@ || echo 'LANES=$(LANES) $(METAL_RTL_FILES)' > $@

$(EQ2_DIR)/release_2_0.files: eq2-lists
	@mkdir -p $(EQ2_DIR)
	@echo 'LANES=$(LANES) $(V2_RTL_FILES)' | cmp -s - $@ || echo 'LANES=$(LANES) $(V2_RTL_FILES)' > $@

$(EQ2_IN)/release_1_2.v $(EQ2_IN)/release_1_2_zero.v &: $(METAL_DESIGN) $(METAL_RTL_FILES) \
        $(EQ2_DIR)/release_1_2.files tools/equivalence_2.mk
	$(call eq2_netlist,release_1_2,$(METAL_RTL_FILES))

$(EQ2_IN)/release_2_0.v $(EQ2_IN)/release_2_0_zero.v &: $(V2_DESIGN) $(V2_RTL_FILES) \
        $(EQ2_DIR)/release_2_0.files tools/equivalence_2.mk
	$(call eq2_netlist,release_2_0,$(V2_RTL_FILES))

# ==========================================================================
# Middle design
# ==========================================================================

# In one step the search finds no relation between the registers of the two
# releases. The 2.0 register file's write select equals 1.2's only in cycles
# in which the entry's gate is open, and the data-driven gates need the same
# kind of argument. Each is found alone, both together are not. Release 1.2
# with the 2.0 register file splits the proof in two steps. It is a hint:
# eqcheck proves both steps and believes nothing in it.
EQ2_MIDDLE_FILES = $(foreach file,$(METAL_RTL_FILES),$(if $(filter %/fkf_regfile.sv,$(file)),$(filter %/fkf_regfile.sv,$(V2_RTL_FILES)),$(file)))

$(EQ2_IN)/middle_zero.v $(EQ2_IN)/hints.lec &: $(METAL_DESIGN) $(V2_DESIGN) $(METAL_RTL_FILES) $(V2_RTL_FILES) \
        $(EQ2_DIR)/release_1_2.files $(EQ2_DIR)/release_2_0.files tools/equivalence_2.mk
	test "$(words $(filter %/fkf_regfile.sv,$(V2_RTL_FILES)))" = 1
	$(call eq2_netlist,middle,$(EQ2_MIDDLE_FILES))
	rm $(EQ2_IN)/middle.v
	printf '%s\n' 'middle regfile middle_zero.v fkf' 'chain regfile' > $(EQ2_IN)/hints.lec

# ==========================================================================
# Proof
# ==========================================================================

# Registers are free, not paired, so the claim is that the outputs and the
# macro pins agree from the first cycle on. A paired job compares the data
# of each register while its clear is asserted, and the 2.0 gates of reset
# banks open during reset (enable | ~reset), so every register of these
# banks would differ although its clear holds it. race: hold takes each
# reset release as timed against the clock, as the constraints time
# recovery and removal. $(1) job, $(2) golden, $(3) candidate
define eq2_job
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/$(2).v', 'words/$(2).v.boxes']" \
	    "  - ['in/$(3).v', 'words/$(patsubst %_zero,%,$(3)).v.boxes']" \
	    "verilog_design1_top: 'fkf'" \
	    "verilog_design2_top: 'fkf'" \
	    "liberty_files: ['$(SLOW_CELLS)', '$(SLOW_SRAM)']" \
	    "fine_cells: both" \
	    "golden_x: free" \
	    "mode: strict" \
	    "registers: free" \
	    "clock_gates: as_enables" \
	    "race: hold" \
	    "clock: ['clk', 'hclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['in/hints.lec']" \
	    "threads: $(EQ2_THREADS)" \
	    "budget_wall_s: $(EQ2_BUDGET)" \
	    "report_json: 'report_$(1).json'" \
	    "log_file: 'job_$(1).log'" > $(EQ2_DIR)/job_$(1).yaml
	rm -f $(EQ2_DIR)/report_$(1).json $(EQ2_DIR)/job_$(1).log
endef

EQ2_VERDICT = grep 'Verdict: ' job_$(1).log | sed 's/^.*\] Verdict: /Verdict: /' | cut -c 1-600

# Each release is the golden once, so that the x of each is free in one of
# the two proofs.
equivalence-2-rtl: $(EQ2_IN)/release_1_2.v $(EQ2_IN)/release_2_0.v $(EQ2_IN)/middle_zero.v
	$(call eq2_job,forward,release_1_2,release_2_0_zero)
	cd $(EQ2_DIR) && $(EQCHECK) --config job_forward.yaml > eqcheck_forward.log 2>&1; \
	    status=$$?; $(call EQ2_VERDICT,forward); \
	    python3 $(CURDIR)/tools/eqcheck_report.py $$status report_forward.json job_forward.log
	$(call eq2_job,reverse,release_2_0,release_1_2_zero)
	cd $(EQ2_DIR) && $(EQCHECK) --config job_reverse.yaml > eqcheck_reverse.log 2>&1; \
	    status=$$?; $(call EQ2_VERDICT,reverse); \
	    python3 $(CURDIR)/tools/eqcheck_report.py $$status report_reverse.json job_reverse.log

# ==========================================================================
# Bad copy
# ==========================================================================

# The 2.0 RTL with one gate enable broken must differ, and only at the
# registers of that gate, which drive the port that the trace names. The
# diagnosis pairs registers by name and so lists the reset banks of the
# proof above as well, so only the trace is read.
EQ2_BAD_CASE  := tests/cases/equivalence_2_bad_enable.sed
EQ2_BAD_GROUP ?= hrdata
EQ2_BAD_FILES  = $(addprefix $(EQ2_BAD)/,$(notdir $(V2_RTL_FILES)))

test-equivalence-2-rtl: $(EQ2_IN)/release_1_2.v $(EQ2_IN)/middle_zero.v $(EQ2_BAD_CASE)
	rm -rf $(EQ2_BAD) && mkdir -p $(EQ2_BAD)
	for file in $(V2_RTL_FILES); do \
	    sed -f $(EQ2_BAD_CASE) $$file > $(EQ2_BAD)/$$(basename $$file) || exit 1; \
	done
	cat $(V2_RTL_FILES) > $(EQ2_DIR)/bad/good.sv
	cat $(EQ2_BAD_FILES) > $(EQ2_DIR)/bad/bad.sv
	test "$$(diff $(EQ2_DIR)/bad/good.sv $(EQ2_DIR)/bad/bad.sv | grep -c '^>')" = 1
	$(call eq2_netlist,bad,$(EQ2_BAD_FILES))
	$(call eq2_job,bad,release_1_2,bad_zero)
	cd $(EQ2_DIR) && { $(EQCHECK) --config job_bad.yaml > eqcheck_bad.log 2>&1; \
	    status=$$?; $(call EQ2_VERDICT,bad); test $$status -eq 1; }
	cd $(EQ2_DIR) && grep 'Found difference for PO: ' job_bad.log | sed 's/^.*Found/Found/' > bad/differences.txt
	cat $(EQ2_DIR)/bad/differences.txt
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQ2_DIR)/job_bad.log
	grep -q '"why":"the designs differ at $(EQ2_BAD_GROUP)\[' $(EQ2_DIR)/report_bad.json
	test -s $(EQ2_DIR)/bad/differences.txt
	! grep -v 'Found difference for PO: $(EQ2_BAD_GROUP)\[[0-9]*\] ' $(EQ2_DIR)/bad/differences.txt
	@echo "equivalence-2 bad copy: differs at $(EQ2_BAD_GROUP) alone"
