# ==========================================================================
# eco.mk: release 1.1 by functional ECO on the routed 1.0 layout
# ==========================================================================

# The 1.0 sources stay as they are, so the main flow still builds the 1.0
# layout. The 1.1 sources are a copy with the patches of eco/ applied, and
# its layout starts from the routed 1.0 database.
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_NETLIST  := $(ECO_SYNTH)/fkf.v
BASE_RESULTS := $(RESULTS)

ECO_COPIED   := design.json rtl tb model tests

.PHONY: eco-source eco-synth eco-equivalence-synth

# ==========================================================================
# Sources of 1.1
# ==========================================================================

# The copy is made again whenever a patch or a copied file changes. Its
# design description names the copied files, and the rest of the project
# (documents, constraints, flow) is read from the checkout.
ECO_INPUTS := $(ECO_PATCHES) design.json $(shell find rtl tb model tests -type f 2>/dev/null)

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_INPUTS) eco/eco.mk scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC) $@

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# ==========================================================================
# Synthesis of 1.1
# ==========================================================================

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_DESIGN) constraints/fkf_func.sdc tools/synth.tcl
	$(call synthesize,$(ECO_SYNTH),$(LANES))

# The synthesized 1.1 netlist against the 1.1 RTL, as for 1.0
eco-equivalence-synth: EQ_DIR = $(realpath $(BUILD))/eqcheck-eco-synth
eco-equivalence-synth: SYNTH_DIR = $(ECO_SYNTH)
eco-equivalence-synth: RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence-synth: $(ECO_NETLIST)
	$(call equivalence,$(ECO_NETLIST))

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
