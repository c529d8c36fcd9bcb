# Fit unit bench: make -f tests/unit/fit_tb.mk (from the repository root)
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD := build/fit
SEED ?= 1
FRAMES ?= 8
RUNS ?= 4 8 16

FIT_RTL := rtl/fit.v rtl/fit_gather.v rtl/fit_divider.v rtl/fit_angle.v rtl/fit_presort.v \
           rtl/fit_sortnet.v rtl/fit_merge.v rtl/fit_merge_stream.v
SOURCES := tests/unit/fit_tb.v tests/unit/fit_geom_standin.v $(FIT_RTL) rtl/sram_1p_512x64.v \
           $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: fit fit_geom lint synth

fit:
	mkdir -p $(BUILD)
	python3 tests/unit/fit_cases.py $(BUILD)/script_$(SEED).hex $(SEED) $(FRAMES)
	for run in $(RUNS); do \
	  iverilog -g2012 -DFUNCTIONAL -Pfit_tb.RUN=$$run -o $(BUILD)/fit_tb_$$run.vvp $(SOURCES) || exit 1; \
	  vvp -n $(BUILD)/fit_tb_$$run.vvp +script=$(BUILD)/script_$(SEED).hex +seed=$(SEED) > $(BUILD)/fit_$$run.log || exit 1; \
	  grep -E "STAGES n=200 " $(BUILD)/fit_$$run.log | head -1; \
	  tail -2 $(BUILD)/fit_$$run.log | head -1; \
	  grep -q "^PASS" $(BUILD)/fit_$$run.log || exit 1; \
	done

# the same clusters through the real geometry engine, quads checked against the model
fit_geom:
	mkdir -p $(BUILD)
	python3 tests/unit/fit_cases.py $(BUILD)/script_$(SEED).hex $(SEED) $(FRAMES)
	iverilog -g2012 -DFUNCTIONAL -Pfit_tb.REAL_GEOM=1 -o $(BUILD)/fit_geom_tb.vvp \
	  $(filter-out tests/unit/fit_geom_standin.v,$(SOURCES)) $(wildcard rtl/fit_geom*.v)
	vvp -n $(BUILD)/fit_geom_tb.vvp +script=$(BUILD)/script_$(SEED).hex +seed=$(SEED) > $(BUILD)/fit_geom.log
	tail -2 $(BUILD)/fit_geom.log | head -1
	grep -q "^PASS" $(BUILD)/fit_geom.log

lint:
	for run in $(RUNS); do \
	  verilator --lint-only -Wall -GPRESORT_RUN=$$run --top-module fit $(FIT_RTL) rtl/fit_geom*.v || exit 1; \
	done

synth:
	mkdir -p $(BUILD)
	for run in $(RUNS); do \
	  yosys -q -l $(BUILD)/synth_$$run.log -p "read_verilog $(FIT_RTL); read_verilog -lib tests/unit/fit_geom_standin.v; \
	    chparam -set PRESORT_RUN $$run fit; synth -top fit -flatten; stat" > /dev/null || exit 1; \
	  echo "PRESORT_RUN $$run: `grep -E '^ +[0-9]+ cells$$' $(BUILD)/synth_$$run.log | tail -1`"; \
	done
