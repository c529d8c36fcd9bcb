# INDUSTRIAL-GRADE REVISION
# Made by the closure ECO from the base's signed-off final database, with
# the SDCs' industrial-grade bars (REVISION=eco). The clock tree is left as
# the base built it, so the ECO's clock edits are switched off.
# The start database is a target of the base's flow too, so make rebuilds
# the base first when its inputs are newer. Give -o $(REVISION_START) to
# take the signed-off base as it stands.
REVISION_DIR ?= build/$(DESIGN)_eco
REVISION_START ?= $(BUILD)/6_final.odb
ECO_PASSES ?= 4
REVISION_RUN := STAGE_DIR=$(REVISION_DIR) REVISION=eco THREADS=$(THREADS) $(OPENROAD)
REVISION_SCRIPTS := $(FLOW)/setup.tcl $(SDC) flow/lib/openroad.tcl flow/lib/stage.tcl

.PHONY: eco-revision signoff-eco eco-figures eco-figures-test

eco-revision: $(REVISION_DIR)/6_final.gds

$(REVISION_DIR)/5_2_eco.odb: $(REVISION_START) $(FLOW)/eco.tcl $(FLOW)/extract.tcl $(FLOW)/check_timing.tcl \
    flow/lib/clocks.tcl scripts/clock_skew.tcl $(REVISION_SCRIPTS)
	@mkdir -p $(REVISION_DIR)
	ECO_START=$(REVISION_START) ECO_CLOCKS=0 ECO_PASSES=$(ECO_PASSES) $(REVISION_RUN) $(FLOW)/eco.tcl \
	  > $(REVISION_DIR)/eco.log 2>&1 || (tail -20 $(REVISION_DIR)/eco.log; false)
	@cat $(REVISION_DIR)/reports/5_2_eco.passes.rpt

$(REVISION_DIR)/6_final.odb $(REVISION_DIR)/6_final.def $(REVISION_DIR)/6_final.v $(REVISION_DIR)/6_final.sdc &: \
    $(REVISION_DIR)/5_2_eco.odb $(FLOW)/finish.tcl $(FLOW)/extract.tcl $(FLOW)/check_timing.tcl $(REVISION_SCRIPTS)
	$(REVISION_RUN) $(FLOW)/finish.tcl > $(REVISION_DIR)/finish.log 2>&1 || (tail -20 $(REVISION_DIR)/finish.log; false)
	@cat $(REVISION_DIR)/reports/6_final.check.rpt

$(REVISION_DIR)/6_final.gds: $(REVISION_DIR)/6_final.def $(FLOW)/gds.py
	klayout -b -r $(FLOW)/gds.py -rd def_file=$(REVISION_DIR)/6_final.def -rd gds_file=$@ \
	  > $(REVISION_DIR)/gds.log 2>&1 || (tail -20 $(REVISION_DIR)/gds.log; false)
	@tail -1 $(REVISION_DIR)/gds.log

# The chains are the base's after its metal change, which the ECO does not
# touch
$(REVISION_DIR)/reports/scan_chains.rpt: $(FIX_CHAINS)
	@mkdir -p $(dir $@)
	cp $< $@

# SIGN-OFF
# As for the base. The hold buffer check counts on the revision's database,
# which holds the base's hold buffers and the ECO's together.
REVISION_CHECKS := CHECK_FLOORPLAN_DB=$(REVISION_DIR)/6_final.odb CHECK_SCAN_DB=$(REVISION_DIR)/6_final.odb \
  CHECK_SCAN_CHAINS=$(REVISION_DIR)/reports/scan_chains.rpt CHECK_CTS_DB=$(REVISION_DIR)/6_final.odb \
  CHECK_SPEF_SLOW=$(REVISION_DIR)/6_final_slow.spef CHECK_SPEF_FAST=$(REVISION_DIR)/6_final_fast.spef \
  CHECK_SPARE_EDITS=$(FIX_EDITS)

signoff-eco: $(REVISION_DIR)/6_final.gds $(REVISION_DIR)/6_final.odb $(REVISION_DIR)/reports/scan_chains.rpt
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml || status=1; \
	SCAN_WORK=$(REVISION_DIR)/checks/scan_shift XCHECK_WORK=$(REVISION_DIR)/checks/x_check \
	  $(MAKE) checks xcheck $(REVISION_CHECKS) || status=1; \
	exit $$status

# ECO FIGURES
# What the revision changed against the base, and whether it stays within
# what an ECO of the industrial grade may change. Like the other checks,
# these read the databases and never rebuild them.
# A level changed in metal alone gives FIGURES_METAL_ONLY=1, the layers it
# may draw on in FIGURES_LAYERS and its folder in FIGURES_DIR. Then no cell
# or filler may change, and FIGURES_NETS, when given, must list exactly the
# nets rerouted.
FIGURES_DIR ?= $(REVISION_DIR)
FIGURES_ECO_DB ?= $(FIGURES_DIR)/6_final.odb
FIGURES_METAL_ONLY ?=
FIGURES_LAYERS ?=
FIGURES_NETS ?=
# The base's spares that its own metal change takes are cells like the others
FIGURES_EDITS ?= $(FIX_EDITS)
FIGURES_RUN = BASE_DB=$(1) ECO_DB=$(2) FIGURES_NETS=$(3) FIGURES_LAYERS="$(4)" FIGURES_METAL_ONLY=$(FIGURES_METAL_ONLY) \
  FIGURES_EDITS="$(FIGURES_EDITS)" \
  $(OPENROAD) scripts/eco_figures.tcl

eco-figures: scripts/eco_figures.tcl
	@mkdir -p $(FIGURES_DIR)/reports
	$(call FIGURES_RUN,$(REVISION_START),$(FIGURES_ECO_DB),$(FIGURES_NETS),$(FIGURES_LAYERS)) > $(FIGURES_DIR)/reports/eco_figures.rpt 2>&1; \
	  status=$$?; grep -v -E "^(OpenROAD|Features|This program|Components)" $(FIGURES_DIR)/reports/eco_figures.rpt; exit $$status

# The base must pass against itself, and fail with 4% of its cells moved
# by one site, with one port pin moved along its edge, with one spare gate
# resized, or with no database.
# In metal-only mode the base must pass against itself with nothing
# changed, and the level against the base with its net list. It must fail
# with one Metal5 shape of the grid moved, with one cell moved by a site,
# with one filler removed, with no database, or with no layer list.
FIGURES_TEST_DIR ?= $(FIGURES_DIR)/figures_test
FIGURES_CASES := same:PASS:moved moved:FAIL:instances.moved pin:FAIL:port.pins.changed spare:FAIL:spares.changed \
  missing:FAIL:no.database
FIGURES_METAL_CASES := same:PASS:.0.nets.rerouted.*0.masks level:PASS:nets.rerouted.as metal5:FAIL:Metal5.changed \
  nudge:FAIL:1.cells.moved filler:FAIL:1.fillers.touched missing:FAIL:no.database layers:FAIL:no.layers

eco-figures-test: scripts/eco_figures.tcl tests/cases/eco_figures/make_bad.tcl flow/lib/spares.tcl
	@mkdir -p $(FIGURES_TEST_DIR)
	@failed=0; \
	for entry in $(if $(FIGURES_METAL_ONLY),$(FIGURES_METAL_CASES),$(FIGURES_CASES)); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; want=$${rest%%:*}; reason=$${rest#*:}; out=$(FIGURES_TEST_DIR)/$$name.out; \
	  database=$(FIGURES_TEST_DIR)/$$name.odb; nets=; layers="$(FIGURES_LAYERS)"; \
	  case $$name in \
	    same) database=$(REVISION_START) ;; \
	    level) database=$(FIGURES_ECO_DB); nets=$(FIGURES_NETS) ;; \
	    missing) rm -f $$database ;; \
	    layers) database=$(REVISION_START); layers= ;; \
	    *) CASE_DB=$(REVISION_START) CASE_OUT=$$database CASE_KIND=$$name FIGURES_EDITS="$(FIGURES_EDITS)" $(OPENROAD) tests/cases/eco_figures/make_bad.tcl \
	         > $(FIGURES_TEST_DIR)/$$name.make.log 2>&1 || { echo "eco figures test: no $$name case"; failed=1; continue; } ;; \
	  esac; \
	  $(call FIGURES_RUN,$(REVISION_START),$$database,$$nets,$$layers) > $$out 2>&1; status=$$?; \
	  got=$$(sed -n 's/^\(PASS\|FAIL\) eco figures:.*/\1/p' $$out | head -1); \
	  ok=1; [ "$$got" = "$$want" ] || ok=0; \
	  case $$want:$$status in PASS:0|FAIL:1) ;; *) ok=0 ;; esac; \
	  grep -q -E "^$$want eco figures: .*$$reason" $$out || ok=0; \
	  echo "eco figures test: $$name gave $${got:-nothing} (exit $$status), expected $$want"; \
	  [ $$ok = 1 ] || { failed=1; tail -3 $$out; }; \
	  case $$database in $(FIGURES_TEST_DIR)/*) rm -f $$database ;; esac; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS eco figures test"; else echo "FAIL eco figures test"; exit 1; fi
