# Boundary unit bench: make -f tests/unit/boundary_tb.mk (from the repository root)
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD := build/bnd
SEED ?= 1

SOURCES := tests/unit/boundary_tb.v rtl/boundary.v rtl/boundary_pair_queue.v rtl/sram_1p_512x64.v \
           $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: boundary lint synth

boundary: $(BUILD)/obj/boundary_tb
	python3 tests/unit/boundary_cases.py $(BUILD)/script.hex $(SEED)
	$(BUILD)/obj/boundary_tb +seed=$(SEED) +verilator+seed+$(SEED)

$(BUILD)/obj/boundary_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module boundary_tb --Mdir $(BUILD)/obj -o boundary_tb $(SOURCES)

lint:
	verilator --lint-only -Wall --top-module boundary rtl/boundary.v rtl/boundary_pair_queue.v

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_verilog rtl/boundary.v rtl/boundary_pair_queue.v; synth -top boundary; stat" > /dev/null
	grep -A60 "=== boundary ===" $(BUILD)/synth.log | grep -E "cells|DFF|\\$$_" | head -40
