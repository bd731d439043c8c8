# ==========================================================================
# xcheck.mk: four-state reset simulation in poppy
# ==========================================================================

POPPY       ?= poppy
SIM_THREADS ?= 4

KIT_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS := +define+FUNCTIONAL \
                 $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# The design starts from X in four states, with the kit's cell and SRAM
# models and no specify paths. $(1) folder, $(2) design files. The command
# succeeds only when the run exits 0 and prints XCHECK PASS.
define xcheck
mkdir -p $(1) && printf '%s\n' $(XCHECK_MODELS) $(2) scripts/xcheck/fkf_xcheck_tb.sv > $(1)/files.f && \
{ $(POPPY) sim -f $(1)/files.f --top fkf_xcheck_tb --seed 1 -nospecify --cache $(1)/cache \
      --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(1)/run.log 2>&1; \
  run_status=$$?; echo "$(1):"; grep -v '^ *Time:' $(1)/run.log | tail -10; \
  test $$run_status -eq 0 && grep -q '^XCHECK PASS$$' $(1)/run.log; }
endef
