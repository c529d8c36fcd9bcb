# Labeler and find engine unit benches: make -f tests/unit/labeler_tb.mk labeler|find_engine (from the repository root)
ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT     := $(ROOT)/tests/unit
BUILD    := $(ROOT)/build/lab
SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_2P  := $(SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
            $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
            $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
IVERILOG := iverilog -g2012 -DFUNCTIONAL -Wall -Wno-timescale
SEED     ?= 1

.PHONY: find_engine labeler

find_engine:
	mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/find_engine_tb.vvp $(UNIT)/find_engine_tb.v \
	  $(ROOT)/rtl/find_engine.v $(ROOT)/rtl/sram_2p_512x16.v $(SRAM_2P)
	vvp -n $(BUILD)/find_engine_tb.vvp +seed=$(SEED) | tee $(BUILD)/find_engine.log
	grep -q "^PASS" $(BUILD)/find_engine.log

labeler:
	mkdir -p $(BUILD)
	python3 $(UNIT)/labeler_cases.py --out $(BUILD)/labeler_cases.txt --seed $(SEED)
	$(IVERILOG) -o $(BUILD)/labeler_tb.vvp $(UNIT)/labeler_tb.v \
	  $(ROOT)/rtl/labeler.v $(ROOT)/rtl/labeler_skid.v $(ROOT)/rtl/find_engine.v \
	  $(ROOT)/rtl/sram_2p_512x16.v $(ROOT)/rtl/sram_2p_512x32.v $(SRAM_2P)
	vvp -n $(BUILD)/labeler_tb.vvp +cases=$(BUILD)/labeler_cases.txt +seed=$(SEED) | tee $(BUILD)/labeler.log
	grep -q "^PASS" $(BUILD)/labeler.log
