# STATUS OF THE ABORTED BEAT
# Release 1.3 sets IRQ_STATUS.frame_done and the STATUS flags on the aborted
# beat after a clk_core reset. The change is made in metal with spare cells
# on the base's closure database, so the base, the revision and the
# metal-only level all carry it. rtl/, tb/ and the flow up to the closure
# ECO stay as released, and the levels' RTL and bench are copies patched
# from eco/aborted_beat/.
FIX_ECO := eco/aborted_beat
FIX_DIR := $(BUILD)/aborted_beat
FIX_SRC := $(FIX_DIR)/src
FIX_PATCHES := $(FIX_ECO)/rtl.patch $(FIX_ECO)/tb.patch
FIX_EDITS := $(FIX_ECO)/edits.txt
FIX_RTL := $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(sort $(RTL)))

.PHONY: sources fix-synth fix-patch-test fix-chains

# PATCHED COPIES
$(FIX_SRC)/patched.stamp: $(RTL) $(wildcard model/*.py) tb/labasa_qx_tb.sv $(FIX_PATCHES)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl model tb $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -s --no-backup-if-mismatch -d $(FIX_SRC) -p1 < $$patch || exit 1; done
	touch $@

sources: $(FIX_SRC)/patched.stamp

# SYNTHESIS
# The mended RTL, synthesized into its own folder for the equivalence check.
# The layout keeps the released netlist.
fix-synth: $(FIX_DIR)/1_synth.v

$(FIX_DIR)/1_synth.v: $(FIX_SRC)/patched.stamp $(FLOW)/synth.tcl $(FLOW)/abc.script $(FLOW)/setup.tcl
	@mkdir -p $(FIX_DIR)
	SYNTH_DIR=$(FIX_DIR) RTL_FILES="$(abspath $(FIX_RTL))" yosys -c $(FLOW)/synth.tcl > $(FIX_DIR)/synth.log 2>&1 \
	  || (tail -20 $(FIX_DIR)/synth.log; false)
	@cat $(FIX_DIR)/reports/synth_counts.rpt

# METAL PATCH
# On the closure ECO's database. Only the nets that the edits touch are
# routed, with every other net held.
$(BUILD)/5_3_fix.odb: $(BUILD)/5_2_eco.odb $(FIX_EDITS) $(FLOW)/metal_patch.py
	PATCH_START=$(BUILD)/5_2_eco.odb PATCH_EDITS=$(FIX_EDITS) PATCH_DIR=$(BUILD) PATCH_STAGE=5_3_fix \
	  THREADS=$(THREADS) openroad -no_init -python -exit $(FLOW)/metal_patch.py > $(BUILD)/fix_patch.log 2>&1 \
	  || (tail -20 $(BUILD)/fix_patch.log; false)
	@grep "^metal patch" $(BUILD)/fix_patch.log

# The chains as the patched database has them: the edit list stitches the
# two flops that it takes into chains 6 and 1
FIX_CHAINS := $(BUILD)/reports/scan_chains_fix.rpt

fix-chains: $(FIX_CHAINS)

$(FIX_CHAINS): $(BUILD)/5_3_fix.odb $(BUILD)/reports/scan_chains.rpt $(FLOW)/chain_report.tcl flow/lib/chains.tcl
	CHAIN_DB=$(BUILD)/5_3_fix.odb CHAIN_REPORT_IN=$(BUILD)/reports/scan_chains.rpt CHAIN_REPORT_OUT=$@ \
	  $(OPENROAD) $(FLOW)/chain_report.tcl > $(BUILD)/chain_report.log 2>&1 || (tail -20 $(BUILD)/chain_report.log; false)
	@grep "^chain report" $(BUILD)/chain_report.log

# The patch stage must stop on a net that exists already and on a spare
# that no take line names
FIX_PATCH_CASES := net_exists:exists untaken_spare:no.take.line.names

# The cases of a patch stage test: label, start database, case folder,
# name:message pairs (a dot for each space), stage name and work folder
define patch_test
@mkdir -p $(6)
@failed=0; \
for entry in $(4); do \
  name=$${entry%%:*}; text=$$(echo $${entry#*:} | tr . ' '); out=$(6)/$$name; \
  mkdir -p $$out; \
  if PATCH_START=$(2) PATCH_EDITS=$(3)/$$name.txt PATCH_DIR=$$out PATCH_STAGE=$(5) \
      THREADS=$(THREADS) openroad -no_init -python -exit $(FLOW)/metal_patch.py > $$out/patch.log 2>&1; then \
    echo "$(1) patch test: $$name passed"; failed=1; \
  elif grep -q "^metal patch: .*$$text" $$out/patch.log; then \
    echo "$(1) patch test: $$name stopped: $$(grep '^metal patch: ' $$out/patch.log | tail -1)"; \
  else \
    tail -3 $$out/patch.log; echo "$(1) patch test: $$name stopped without its message"; failed=1; \
  fi; \
done; \
if [ $$failed = 0 ]; then echo "PASS $(1) patch test"; else echo "FAIL $(1) patch test"; exit 1; fi
endef

fix-patch-test: $(BUILD)/5_2_eco.odb $(FLOW)/metal_patch.py
	$(call patch_test,fix,$(BUILD)/5_2_eco.odb,tests/cases/fix_patch,$(FIX_PATCH_CASES),5_3_fix,$(FIX_DIR)/patch_test)

# FIGURES
# The base against its closure database, metal only
FIX_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
FIX_FIGURES := REVISION_START=$(BUILD)/5_2_eco.odb FIGURES_DIR=$(FIX_DIR) FIGURES_ECO_DB=$(BUILD)/6_final.odb \
  FIGURES_METAL_ONLY=1 FIGURES_LAYERS="$(FIX_LAYERS)" FIGURES_NETS=$(BUILD)/reports/5_3_fix.nets.txt

.PHONY: fix-figures

fix-figures:
	$(MAKE) eco-figures $(FIX_FIGURES)

# PICTURE
# The base's final layout, cells only, with the taken spares in magenta and
# the routed nets in yellow
.PHONY: picture-fix

picture-fix: $(BUILD)/6_final.odb
	PICTURE_DB=$(BUILD)/6_final.odb PICTURE_EDITS=$(FIX_EDITS) PICTURE_NETS=$(BUILD)/reports/5_3_fix.nets.txt \
	  PICTURE_FILE=$(FIX_DIR)/6_final_fix.png QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(FLOW)/picture_fix.tcl \
	  > $(FIX_DIR)/picture_fix.log 2>&1 || (tail -20 $(FIX_DIR)/picture_fix.log; false)
	@grep "^picture" $(FIX_DIR)/picture_fix.log
