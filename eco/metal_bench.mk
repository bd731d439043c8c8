# ==========================================================================
# metal_bench.mk: checks of the release 1.2 testbench
# ==========================================================================

METAL_VECTORS := $(METAL_DIR)/vectors
METAL_MUTANTS := $(METAL_DIR)/mutants
METAL_UNIT    := $(abspath $(METAL_DIR))/unit
METAL_STEP    := $(abspath $(METAL_DIR))/step
BENCH_MODELS  := $(UNIT_CELLS) \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

.PHONY: metal-vectors test-metal-vectors metal-mutants test-metal-mutants metal-unit test-metal-step

# ==========================================================================
# Vectors
# ==========================================================================

# Every vector file of the 1.2 copy, written again by its generators in a
# scratch copy and compared byte for byte
metal-vectors: $(METAL_DESIGN)
	bash scripts/check_vectors.sh $(METAL_SRC) $(METAL_VECTORS)

test-metal-vectors: $(METAL_DESIGN)
	rm -rf $(METAL_DIR)/stale && mkdir -p $(METAL_DIR)/stale
	cp -r $(METAL_SRC)/model $(METAL_SRC)/tests $(METAL_DIR)/stale/
	sed -i 's/^464b0003/464b0002/' $(METAL_DIR)/stale/tests/cases/hresetn.mem
	bash scripts/check_vectors.sh $(METAL_DIR)/stale $(METAL_DIR)/stale-vectors > $(METAL_DIR)/stale.txt; test $$? -eq 1
	grep -q '^FAIL: hresetn.mem differs' $(METAL_DIR)/stale.txt
	@echo "vector check rejects vectors of the 1.1 ID"

# ==========================================================================
# Mutants
# ==========================================================================

# Mutants of the BLOCK_DONE and ID logic, one at a time, against the runs
# that check them. Every mutant must be caught.
metal-mutants: $(METAL_DESIGN)
	python3 scripts/eco_mutants.py $(METAL_SRC)/tests/cases/block_done_mutants.txt $(METAL_SRC) $(METAL_MUTANTS) \
	    --jobs $(ECO_JOBS)

test-metal-mutants: $(METAL_DESIGN)
	python3 scripts/eco_mutants.py $(METAL_SRC)/tests/cases/block_done_noop_mutant.txt $(METAL_SRC) \
	    $(METAL_DIR)/mutants-noop --jobs $(ECO_JOBS) > $(METAL_DIR)/mutants-noop.txt; test $$? -eq 1
	grep -q '^SURVIVED flag_reset_in_hex' $(METAL_DIR)/mutants-noop.txt
	@echo "mutant run rejects a mutant that changes nothing"

# ==========================================================================
# Unit benches
# ==========================================================================

# The control unit holds the new bit and the ID. The egress unit is run as
# well, since its bench reads the same vectors as in 1.1.
metal-unit: $(METAL_DESIGN)
	rm -rf $(METAL_UNIT) && mkdir -p $(METAL_UNIT)
	cd $(METAL_SRC) && verilator --binary --timing -j $(ECO_JOBS) -Wno-SPECIFYIGN --top-module fkf_control_tb \
	    -Mdir $(METAL_UNIT)/control tests/unit/fkf_control_tb.sv rtl/fkf_control.sv rtl/fkf_sync.sv \
	    rtl/fkf_reset_sync.sv rtl/fkf_clock_gate.sv $(UNIT_CELLS) > $(METAL_UNIT)/control_build.log 2>&1
	cd $(METAL_SRC) && verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal -Wno-SPECIFYIGN --top-module fkf_egress_tb \
	    -Mdir $(METAL_UNIT)/egress tests/unit/fkf_egress_tb.sv rtl/fkf_skid.sv rtl/fkf_egress.sv \
	    rtl/fkf_clock_gate.sv $(UNIT_CELLS) > $(METAL_UNIT)/egress_build.log 2>&1
	for run in "control +seed=1" "control +seed=2" "egress +seed=1" "egress +stall=0"; do \
	    set -- $$run; \
	    (cd $(METAL_SRC) && $(METAL_UNIT)/$$1/Vfkf_$$1_tb $$2) > "$(METAL_UNIT)/$$1_$${2#+}.log" 2>&1 \
	        && grep -q '^BENCH PASS$$' "$(METAL_UNIT)/$$1_$${2#+}.log" \
	        || { echo "FAIL $$run, see $(METAL_UNIT)/$$1_$${2#+}.log"; exit 1; }; \
	    echo "pass $$run"; \
	done

# ==========================================================================
# Bad input of the block end spacing check
# ==========================================================================

# The workload run with an hclk of 6 us, so slow that 40 of its periods
# exceed the block period, must stop on the spacing check
test-metal-step: $(METAL_DESIGN)
	rm -rf $(METAL_STEP) && mkdir -p $(METAL_STEP)
	cd $(METAL_SRC) && verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps -DFUNCTIONAL --top-module fkf_tb --Mdir $(METAL_STEP)/obj \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $(BENCH_MODELS) \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    tb/fkf_stream_source.sv tb/fkf_ahb_master.sv tb/fkf_tb.sv > $(METAL_STEP)/build.log 2>&1
	(cd $(METAL_SRC) && $(METAL_STEP)/obj/Vfkf_tb +test=workload +hclk_period_ns=6000 +period_ns=7.52) \
	    > $(METAL_STEP)/run.log 2>&1; test $$? -ne 0
	grep '^BENCH FAIL workload: block [0-9]* completed [0-9.]* hclk periods after block [0-9]*, more than 40 required' \
	    $(METAL_STEP)/run.log
	! grep -q '^BENCH PASS' $(METAL_STEP)/run.log
	@echo "spacing check rejects block ends 40 hclk periods apart or less"
