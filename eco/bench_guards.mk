# ==========================================================================
# bench_guards.mk: bad inputs of the testbench's own guards
# ==========================================================================

BENCH_GUARDS := $(abspath $(BUILD))/bench-guards

.PHONY: test-bench-guards test-guard-clearance-room test-guard-clearance-pulse test-guard-clearance-rstn \
        test-guard-read-list test-guard-done-lookup

test-bench-guards: test-guard-clearance-room test-guard-clearance-pulse test-guard-clearance-rstn \
                   test-guard-read-list test-guard-done-lookup

# ==========================================================================
# Benches
# ==========================================================================

# The 1.2 sources, built as in test-metal-step. Every bench but release has
# its testbench copy patched by tests/cases/guard_<name>.sed, which must
# change it.
$(BENCH_GUARDS)/%/obj/Vfkf_tb: $(METAL_DESIGN) eco/bench_guards.mk
	rm -rf $(BENCH_GUARDS)/$* && mkdir -p $(BENCH_GUARDS)/$*
	cp -r $(METAL_SRC) $(BENCH_GUARDS)/$*/src
	if [ $* != release ]; then \
	    sed -i -f $(METAL_SRC)/tests/cases/guard_$*.sed $(BENCH_GUARDS)/$*/src/tb/fkf_tb.sv || exit 1; \
	    ! cmp -s $(METAL_SRC)/tb/fkf_tb.sv $(BENCH_GUARDS)/$*/src/tb/fkf_tb.sv || exit 1; \
	fi
	cd $(BENCH_GUARDS)/$*/src && verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps -DFUNCTIONAL --top-module fkf_tb --Mdir $(BENCH_GUARDS)/$*/obj \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $(BENCH_MODELS) \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    tb/fkf_stream_source.sv tb/fkf_ahb_master.sv tb/fkf_tb.sv > $(BENCH_GUARDS)/$*/build.log 2>&1

# $(1) bench, $(2) log name, $(3) plusargs
guard_run = (cd $(BENCH_GUARDS)/$(1)/src && $(BENCH_GUARDS)/$(1)/obj/Vfkf_tb $(3)) > $(BENCH_GUARDS)/$(2).log 2>&1

# ==========================================================================
# Fabric reset clearance
# ==========================================================================

# Pulses of 498 hclk cycles, for which the clearance wait finds no room.
# The clk of 9 ns keeps the watchdog, 80,000 clk cycles after the last
# block end, some 200 us behind the 100,000 hclk cycles of the wait.
test-guard-clearance-room: $(BENCH_GUARDS)/release/obj/Vfkf_tb $(BENCH_GUARDS)/clearance_room/obj/Vfkf_tb
	$(call guard_run,release,clearance_room_release,+test=hresetn +period_ns=9.0)
	grep -q '^BENCH PASS$$' $(BENCH_GUARDS)/clearance_room_release.log
	$(call guard_run,clearance_room,clearance_room,+test=hresetn +period_ns=9.0); test $$? -ne 0
	grep '^BENCH FAIL hresetn: no room for hresetn between block ends in 100,000 hclk cycles' \
	    $(BENCH_GUARDS)/clearance_room.log
	! grep -q '^BENCH PASS' $(BENCH_GUARDS)/clearance_room.log
	@echo "clearance wait rejects hresetn pulses too long to fit between block ends"

# The pulse after each block end placed at once, without the clearance wait
test-guard-clearance-pulse: $(BENCH_GUARDS)/release/obj/Vfkf_tb $(BENCH_GUARDS)/clearance_pulse/obj/Vfkf_tb
	$(call guard_run,release,clearance_pulse_release,+test=hresetn)
	grep -q '^BENCH PASS$$' $(BENCH_GUARDS)/clearance_pulse_release.log
	$(call guard_run,clearance_pulse,clearance_pulse,+test=hresetn); test $$? -ne 0
	grep '^BENCH FAIL hresetn: block [0-9]* ended -\?[0-9.]* hclk periods from a hresetn pulse, 64 required' \
	    $(BENCH_GUARDS)/clearance_pulse.log
	! grep -q '^BENCH PASS' $(BENCH_GUARDS)/clearance_pulse.log
	@echo "pulse check rejects a hresetn pulse within 64 hclk periods of a block end"

# The first discarded block started at the end of the block before it, not
# after its register check, and reset 8 window beats in
test-guard-clearance-rstn: $(BENCH_GUARDS)/release/obj/Vfkf_tb $(BENCH_GUARDS)/clearance_rstn/obj/Vfkf_tb
	$(call guard_run,release,clearance_rstn_release,+test=rstn)
	grep -q '^BENCH PASS$$' $(BENCH_GUARDS)/clearance_rstn_release.log
	$(call guard_run,clearance_rstn,clearance_rstn,+test=rstn); test $$? -ne 0
	grep '^BENCH FAIL rstn: rst_n [0-9.]* hclk periods after the end of block [0-9]*, 64 required' \
	    $(BENCH_GUARDS)/clearance_rstn.log
	! grep -q '^BENCH PASS' $(BENCH_GUARDS)/clearance_rstn.log
	@echo "compute reset check rejects rst_n within 64 hclk periods of a block end"

# ==========================================================================
# Block end in a register check
# ==========================================================================

# An hclk of 3,270 ns puts the end of block 1 into the STATUS clear of the
# register check of block 0. In 10 ns steps the run stops on this check
# from 3,140 to 3,400 ns.
test-guard-read-list: $(BENCH_GUARDS)/release/obj/Vfkf_tb
	$(call guard_run,release,read_list_release,+test=workload)
	grep -q '^BENCH PASS$$' $(BENCH_GUARDS)/read_list_release.log
	$(call guard_run,release,read_list,+test=workload +hclk_period_ns=3270); test $$? -ne 0
	grep '^BENCH FAIL workload: a block completed in the register check of block [0-9]*' \
	    $(BENCH_GUARDS)/read_list.log
	! grep -q '^BENCH PASS' $(BENCH_GUARDS)/read_list.log
	@echo "register check rejects a block end in its STATUS clear"

# ==========================================================================
# Expected BLOCK_DONE lookup
# ==========================================================================

# An hclk of 3,640 ns puts the end of block 1 into the first read list of
# the register check of block 0, before any clear. BLOCK_COUNT is then 2
# with the power-on hresetn at 0, which no BLOCK_DONE field of the model
# covers. In 10 ns steps the run stops on the lookup from 3,440 to
# 3,850 ns.
test-guard-done-lookup: $(BENCH_GUARDS)/release/obj/Vfkf_tb
	$(call guard_run,release,done_lookup_release,+test=workload)
	grep -q '^BENCH PASS$$' $(BENCH_GUARDS)/done_lookup_release.log
	$(call guard_run,release,done_lookup,+test=workload +hclk_period_ns=3640); test $$? -ne 0
	grep '^BENCH FAIL workload: BLOCK_DONE after block [0-9]*: hresetn rose at BLOCK_COUNT [0-9]*, BLOCK_COUNT is [0-9]*' \
	    $(BENCH_GUARDS)/done_lookup.log
	! grep -q '^BENCH PASS' $(BENCH_GUARDS)/done_lookup.log
	@echo "BLOCK_DONE lookup rejects a count two blocks past the hresetn release"
