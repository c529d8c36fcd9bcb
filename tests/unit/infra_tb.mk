# Wrapper and control unit benches: make -f tests/unit/infra_tb.mk (from the repository root)
BUILD := build/infra/unit
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SRAM_MODELS := \
  $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

WRAPPERS := rtl/sram_1p_512x64.v rtl/sram_2p_512x16.v rtl/sram_2p_512x32.v \
  rtl/clock_gate.v rtl/reset_sync.v tb/models/sg13g2_slgcp_1.v

CONTROL := rtl/quad_out.v rtl/frame_ctrl.v rtl/csr.v

.PHONY: all wrappers control

all: wrappers control

wrappers:
	mkdir -p $(BUILD)
	iverilog -g2005 -DFUNCTIONAL -o $(BUILD)/wrappers_tb tests/unit/wrappers_tb.v $(WRAPPERS) $(SRAM_MODELS)
	vvp -n $(BUILD)/wrappers_tb | tee $(BUILD)/wrappers_tb.log
	grep -q '^PASS' $(BUILD)/wrappers_tb.log

control:
	mkdir -p $(BUILD)
	iverilog -g2005 -o $(BUILD)/control_tb tests/unit/control_tb.v $(CONTROL)
	vvp -n $(BUILD)/control_tb | tee $(BUILD)/control_tb.log
	grep -q '^PASS' $(BUILD)/control_tb.log
