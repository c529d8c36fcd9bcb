# METAL-ONLY CHANGE OF THE CLUSTER HASH
# The level labasa_qx_mfix is the base's final database with the cluster
# hash and the ID changed in metal. Its RTL, model, bench and cases are
# copies patched from eco/, so that rtl/, model/, tb/ and tests/cases/ stay
# as released for the base and the revision.
MFIX_DIR ?= build/$(DESIGN)_mfix
MFIX_SRC := $(MFIX_DIR)/src
MFIX_ECO := eco/$(DESIGN)_mfix
MFIX_START ?= $(BUILD)/6_final.odb
MFIX_EDITS := $(MFIX_ECO)/edits.txt
# The aborted beat's patches go first, since the level starts from the mended base
MFIX_PATCHES := $(FIX_PATCHES) $(MFIX_ECO)/rtl.patch $(MFIX_ECO)/model.patch $(MFIX_ECO)/tb.patch
MFIX_RTL := $(patsubst rtl/%,$(MFIX_SRC)/rtl/%,$(sort $(RTL)))
MFIX_RUN := STAGE_DIR=$(MFIX_DIR) THREADS=$(THREADS) $(OPENROAD)

.PHONY: mfix-sources mfix-synth mfix-level signoff-mfix mfix-checks mfix-figures picture-patch

# PATCHED COPIES
$(MFIX_SRC)/patched.stamp: $(RTL) $(wildcard model/*.py) tb/labasa_qx_tb.sv $(MFIX_PATCHES)
	rm -rf $(MFIX_SRC)
	mkdir -p $(MFIX_SRC)
	cp -r rtl model tb $(MFIX_SRC)/
	for patch in $(MFIX_PATCHES); do patch -s --no-backup-if-mismatch -d $(MFIX_SRC) -p1 < $$patch || exit 1; done
	touch $@

# The append cases search again for keys that collide under the new hash
$(MFIX_SRC)/cases.stamp: $(MFIX_SRC)/patched.stamp
	rm -rf $(MFIX_SRC)/tests
	python3 $(MFIX_SRC)/model/make_cases.py > $(MFIX_SRC)/cases.log 2>&1 || (tail -20 $(MFIX_SRC)/cases.log; false)
	grep -E "^(appends|overflow)" $(MFIX_SRC)/cases.log
	touch $@

mfix-sources: $(MFIX_SRC)/cases.stamp

# SYNTHESIS
# Into the level's own folder, so that the base's netlist stays as it is.
mfix-synth: $(MFIX_DIR)/1_synth.v

$(MFIX_DIR)/1_synth.v: $(MFIX_SRC)/patched.stamp $(FLOW)/synth.tcl $(FLOW)/abc.script $(FLOW)/setup.tcl
	@mkdir -p $(MFIX_DIR)
	SYNTH_DIR=$(MFIX_DIR) RTL_FILES="$(abspath $(MFIX_RTL))" yosys -c $(FLOW)/synth.tcl > $(MFIX_DIR)/synth.log 2>&1 \
	  || (tail -20 $(MFIX_DIR)/synth.log; false)
	@cat $(MFIX_DIR)/reports/synth_counts.rpt

# METAL PATCH
# The edits are made on the base's final database, and only the nets that
# they touch are routed, with every other net held.
$(MFIX_DIR)/5_3_mfix.odb: $(MFIX_START) $(MFIX_EDITS) $(FLOW)/metal_patch.py
	@mkdir -p $(MFIX_DIR)
	PATCH_START=$(MFIX_START) PATCH_EDITS=$(MFIX_EDITS) PATCH_DIR=$(MFIX_DIR) PATCH_STAGE=5_3_mfix THREADS=$(THREADS) \
	  openroad -no_init -python -exit $(FLOW)/metal_patch.py > $(MFIX_DIR)/patch.log 2>&1 \
	  || (tail -20 $(MFIX_DIR)/patch.log; false)
	@grep "^metal patch" $(MFIX_DIR)/patch.log

$(MFIX_DIR)/6_final.odb $(MFIX_DIR)/6_final.def $(MFIX_DIR)/6_final.v $(MFIX_DIR)/6_final.sdc &: \
    $(MFIX_DIR)/5_3_mfix.odb $(FLOW)/finish.tcl $(FLOW)/extract.tcl $(FLOW)/check_timing.tcl
	FINISH_START=$(MFIX_DIR)/5_3_mfix.odb $(MFIX_RUN) $(FLOW)/finish.tcl > $(MFIX_DIR)/finish.log 2>&1 \
	  || (tail -20 $(MFIX_DIR)/finish.log; false)
	@cat $(MFIX_DIR)/reports/6_final.check.rpt

$(MFIX_DIR)/6_final.gds: $(MFIX_DIR)/6_final.def $(FLOW)/gds.py
	klayout -b -r $(FLOW)/gds.py -rd def_file=$(MFIX_DIR)/6_final.def -rd gds_file=$@ \
	  > $(MFIX_DIR)/gds.log 2>&1 || (tail -20 $(MFIX_DIR)/gds.log; false)
	@tail -1 $(MFIX_DIR)/gds.log

# The chains are the base's after its metal change, since the level's own
# patch takes no flop
$(MFIX_DIR)/reports/scan_chains.rpt: $(FIX_CHAINS)
	@mkdir -p $(dir $@)
	cp $< $@

# The spare check reads the base's edits and the level's together
$(MFIX_DIR)/spare_edits.txt: $(FIX_EDITS) $(MFIX_EDITS)
	@mkdir -p $(MFIX_DIR)
	cat $(FIX_EDITS) $(MFIX_EDITS) > $@

mfix-level: $(MFIX_DIR)/6_final.gds $(MFIX_DIR)/6_final.odb $(MFIX_DIR)/1_synth.v $(MFIX_SRC)/cases.stamp \
    $(MFIX_DIR)/reports/scan_chains.rpt $(MFIX_DIR)/spare_edits.txt

# SIGN-OFF
MFIX_CHECKS := CHECK_FLOORPLAN_DB=$(MFIX_DIR)/6_final.odb CHECK_SCAN_DB=$(MFIX_DIR)/6_final.odb \
  CHECK_SCAN_CHAINS=$(MFIX_DIR)/reports/scan_chains.rpt CHECK_CTS_DB=$(MFIX_DIR)/6_final.odb \
  CHECK_SPEF_SLOW=$(MFIX_DIR)/6_final_slow.spef CHECK_SPEF_FAST=$(MFIX_DIR)/6_final_fast.spef \
  CHECK_SPARE_EDITS=$(MFIX_DIR)/spare_edits.txt

mfix-checks:
	status=0; \
	SCAN_WORK=$(MFIX_DIR)/checks/scan_shift XCHECK_WORK=$(MFIX_DIR)/checks/x_check XCHECK_DESIGN=$(MFIX_ECO)/design.json \
	  $(MAKE) checks xcheck $(MFIX_CHECKS) || status=1; \
	$(MAKE) mfix-figures || status=1; \
	$(MAKE) antenna-check CHECK_GDS=$(MFIX_DIR)/6_final.gds ANTENNA_REPORTS=$(MFIX_DIR)/reports/antenna_strict || status=1; \
	exit $$status

signoff-mfix: mfix-level
	status=0; \
	signoff run signoff/$(DESIGN)_mfix.toml || status=1; \
	$(MAKE) mfix-checks || status=1; \
	exit $$status

picture-patch: $(MFIX_DIR)/6_final.odb
	PICTURE_DB=$(MFIX_DIR)/6_final.odb PICTURE_EDITS=$(MFIX_EDITS) \
	  PICTURE_NETS=$(MFIX_DIR)/reports/5_3_mfix.nets.txt PICTURE_DIR=$(MFIX_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(FLOW)/picture_patch.tcl \
	  > $(MFIX_DIR)/picture_patch.log 2>&1 || (tail -20 $(MFIX_DIR)/picture_patch.log; false)

# HASH STUDY
# The chosen hash must drop no point on a corpus frame where the 1.1 hash
# drops points and no ideal mapping does, and the 1.1 hash must fail that.
MFIX_HASH := order_0792351684

.PHONY: hash-check hash-check-test

hash-check:
	python3 eco/hash_study.py --check $(MFIX_HASH)

hash-check-test:
	@mkdir -p $(MFIX_DIR)
	@if python3 eco/hash_study.py --check v1.1 > $(MFIX_DIR)/hash_check_v11.out 2>&1; then \
	  echo "FAIL hash check test: the 1.1 hash passed"; exit 1; \
	elif ! grep -q "^v1.1, c in 0: FAIL, drops points" $(MFIX_DIR)/hash_check_v11.out; then \
	  tail -5 $(MFIX_DIR)/hash_check_v11.out; echo "FAIL hash check test: no verdict on the 1.1 hash"; exit 1; \
	else \
	  tail -1 $(MFIX_DIR)/hash_check_v11.out; echo "PASS hash check test"; \
	fi

# FIGURES
# The level against the base's final database, metal only
MFIX_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
MFIX_FIGURES := REVISION_START=$(MFIX_START) FIGURES_DIR=$(MFIX_DIR) FIGURES_METAL_ONLY=1 \
  FIGURES_LAYERS="$(MFIX_LAYERS)" FIGURES_NETS=$(MFIX_DIR)/reports/5_3_mfix.nets.txt

.PHONY: mfix-checks-test mfix-xcheck-test

mfix-figures:
	$(MAKE) eco-figures $(MFIX_FIGURES)

# The spare check's and the figures' cases on the level's database, and the
# reset check on the level's sources with csr.v made to hold irq unknown
mfix-checks-test:
	status=0; \
	$(MAKE) spare-check-test $(MFIX_CHECKS) SPARE_TEST_DIR=$(MFIX_DIR)/spare_test || status=1; \
	$(MAKE) eco-figures-test $(MFIX_FIGURES) FIGURES_TEST_DIR=$(MFIX_DIR)/figures_test FIGURES_ECO_DB=$(MFIX_DIR)/6_final.odb || status=1; \
	$(MAKE) mfix-xcheck-test || status=1; \
	exit $$status

mfix-xcheck-test:
	@mkdir -p $(MFIX_DIR)/checks
	sed -e 's/irq <= 1.b0;/irq <= irq;/' \
	  -e 's/irq <= |(irq_status & cfg_irq_enable);/irq <= irq | (|(irq_status \& cfg_irq_enable));/' \
	  $(MFIX_SRC)/rtl/csr.v > $(MFIX_DIR)/checks/csr_irq_held.v
	XCHECK_DESIGN=$(MFIX_ECO)/design.json XCHECK_WORK=$(MFIX_DIR)/checks/x_check_bad \
	  scripts/x_check.sh $(MFIX_SRC)/rtl/csr.v=$(MFIX_DIR)/checks/csr_irq_held.v > $(MFIX_DIR)/checks/x_check_bad.log 2>&1; \
	grep -q "^FAIL x check: .* unknown control output" $(MFIX_DIR)/checks/x_check_bad.log \
	  && echo "PASS x check test" || { tail -3 $(MFIX_DIR)/checks/x_check_bad.log; echo "FAIL x check test"; exit 1; }

# TIMING OF AN EDIT LIST
# The base's final database with the changed nets' parasitics estimated
# from placement: setup at the slow corner, hold at the fast one.
PATCH_EDITS ?= $(MFIX_EDITS)
PATCH_TIMING := $(MFIX_DIR)/time_patch

.PHONY: time-patch time-patch-test

time-patch: $(MFIX_START) $(PATCH_EDITS) eco/time_patch.tcl
	@mkdir -p $(PATCH_TIMING)
	status=0; \
	for corner in slow fast; do \
	  PATCH_DB=$(MFIX_START) PATCH_EDITS=$(PATCH_EDITS) PATCH_CORNER=$$corner \
	    PATCH_OUT=$(PATCH_TIMING)/$$corner.rpt THREADS=$(THREADS) \
	    $(OPENROAD) eco/time_patch.tcl > $(PATCH_TIMING)/$$corner.log 2>&1 \
	    || { tail -3 $(PATCH_TIMING)/$$corner.log; status=1; }; \
	done; \
	grep -h "^design" $(PATCH_TIMING)/*.rpt; exit $$status

# An edit on a pin that the cell lacks must stop the script
time-patch-test: $(MFIX_START) eco/time_patch.tcl
	@mkdir -p $(PATCH_TIMING)
	@if PATCH_DB=$(MFIX_START) PATCH_EDITS=tests/cases/mfix_time_patch/unknown_pin.txt PATCH_CORNER=slow \
	    PATCH_OUT=$(PATCH_TIMING)/bad.rpt THREADS=$(THREADS) $(OPENROAD) eco/time_patch.tcl \
	    > $(PATCH_TIMING)/bad.log 2>&1; then \
	  echo "FAIL time patch test: a bad edit list passed"; exit 1; \
	elif ! grep -q "^time patch: line 2: _52422_ has no pin C" $(PATCH_TIMING)/bad.log; then \
	  tail -3 $(PATCH_TIMING)/bad.log; echo "FAIL time patch test: no verdict on the bad list"; exit 1; \
	else \
	  echo "PASS time patch test"; \
	fi

# The patch stage must stop on a pin that the cell lacks, and on a net whose
# wiring would have to be redrawn on Metal5
MFIX_PATCH_CASES := unknown_pin:has.no.pin.C metal5_net:outside.the.layers

.PHONY: mfix-patch-test

mfix-patch-test: $(MFIX_START) $(FLOW)/metal_patch.py
	$(call patch_test,mfix,$(MFIX_START),tests/cases/mfix_patch,$(MFIX_PATCH_CASES),5_3_mfix,$(MFIX_DIR)/patch_test)

# STRIPES RUNS
# Input rate of a frame whose boundary pairs probe long runs, on the base's
# and the metal-only level's bench (specification, Throughput). Outside CI.
.PHONY: stripes

stripes: $(FIX_SRC)/patched.stamp $(MFIX_SRC)/cases.stamp
	status=0; \
	scripts/stripes.sh base $(FIX_SRC) design.json tests/cases build/stripes/base || status=1; \
	scripts/stripes.sh mfix $(MFIX_SRC) $(MFIX_ECO)/design.json $(MFIX_SRC)/tests/cases build/stripes/mfix || status=1; \
	python3 scripts/probe_steps.py $(FIX_SRC)/model workload || status=1; \
	python3 scripts/probe_steps.py $(MFIX_SRC)/model workload || status=1; \
	exit $$status
