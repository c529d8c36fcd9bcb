ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/infra/unit
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SRAM_MODELS := \
  $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

WRAPPERS := \
  $(ROOT)/rtl/sram_1p_512x64.v \
  $(ROOT)/rtl/sram_2p_512x16.v \
  $(ROOT)/rtl/sram_2p_512x32.v \
  $(ROOT)/rtl/clock_gate.v \
  $(ROOT)/rtl/reset_sync.v \
  $(ROOT)/tb/models/sg13g2_slgcp_1.v

.PHONY: wrappers

wrappers:
	mkdir -p $(BUILD)
	iverilog -g2005 -DFUNCTIONAL -o $(BUILD)/wrappers_tb wrappers_tb.v $(WRAPPERS) $(SRAM_MODELS)
	vvp -n $(BUILD)/wrappers_tb | tee $(BUILD)/wrappers_tb.log
	grep -q '^PASS' $(BUILD)/wrappers_tb.log
