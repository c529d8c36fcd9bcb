# STAGES
STAGE_DIR ?= $(BUILD)
THREADS ?= 8
BACKEND := STAGE_DIR=$(STAGE_DIR) THREADS=$(THREADS) $(OPENROAD)
FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

.PHONY: cts route eco finish gds signoff eco-figures-all

cts: $(STAGE_DIR)/4_cts.odb
route: $(STAGE_DIR)/5_route.odb
eco: $(STAGE_DIR)/5_2_eco.odb
finish: $(STAGE_DIR)/6_final.odb
gds: $(STAGE_DIR)/6_final.gds

$(STAGE_DIR)/4_cts.odb: $(STAGE_DIR)/3_place.odb $(FLOW)/clock.tcl flow/lib/clocks.tcl flow/lib/spares.tcl
	$(BACKEND) $(FLOW)/clock.tcl > $(STAGE_DIR)/cts.log 2>&1 || (tail -20 $(STAGE_DIR)/cts.log; false)
	@cat $(STAGE_DIR)/reports/clock_arrivals.rpt $(STAGE_DIR)/reports/4_cts.slack.rpt

$(STAGE_DIR)/5_route.odb: $(STAGE_DIR)/4_cts.odb $(FLOW)/route.tcl
	$(BACKEND) $(FLOW)/route.tcl > $(STAGE_DIR)/route.log 2>&1 || (tail -20 $(STAGE_DIR)/route.log; false)
	@grep -E "^global route|^detailed route|Number of violations" $(STAGE_DIR)/route.log

# Closure ECO on the routed database with extracted parasitics
$(STAGE_DIR)/5_2_eco.odb: $(STAGE_DIR)/5_route.odb $(FLOW)/eco.tcl $(FLOW)/extract.tcl $(FLOW)/check_timing.tcl flow/lib/clocks.tcl scripts/clock_skew.tcl
	$(BACKEND) $(FLOW)/eco.tcl > $(STAGE_DIR)/eco.log 2>&1 || (tail -20 $(STAGE_DIR)/eco.log; false)
	@cat $(STAGE_DIR)/reports/5_2_eco.passes.rpt

# The base finishes the closure database after the metal patch of fix.mk
$(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.def $(STAGE_DIR)/6_final.v $(STAGE_DIR)/6_final.sdc &: $(STAGE_DIR)/5_3_fix.odb $(FLOW)/finish.tcl
	FINISH_START=$(STAGE_DIR)/5_3_fix.odb $(BACKEND) $(FLOW)/finish.tcl > $(STAGE_DIR)/finish.log 2>&1 || (tail -20 $(STAGE_DIR)/finish.log; false)
	@cat $(STAGE_DIR)/reports/6_final.check.rpt

# The DEF is streamed from its own folder, though the script gives LEF paths whole.
$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.def $(FLOW)/gds.py
	klayout -b -r $(FLOW)/gds.py -rd def_file=$(STAGE_DIR)/6_final.def -rd gds_file=$@ > $(STAGE_DIR)/gds.log 2>&1 || (tail -20 $(STAGE_DIR)/gds.log; false)
	@tail -1 $(STAGE_DIR)/gds.log

# SIGN-OFF
# Three levels: the base's whole sign-off run and the project's own checks
# on its final database, and beside them the industrial-grade revision and
# the metal-only level, each built from that database and signed off the
# same way. Each part runs whatever the others give, and its output is
# printed when all have ended.
# The revision's figures and strict antenna deck need only its database and
# GDS, so they run even when its sign-off fails.
SIGNOFF_DIR := build/signoff/$(DESIGN)
FINAL_CHECKS := CHECK_FLOORPLAN_DB=$(STAGE_DIR)/6_final.odb CHECK_SCAN_DB=$(STAGE_DIR)/6_final.odb \
  CHECK_SCAN_CHAINS=$(FIX_CHAINS) CHECK_CTS_DB=$(STAGE_DIR)/6_final.odb \
  CHECK_SPEF_SLOW=$(STAGE_DIR)/6_final_slow.spef CHECK_SPEF_FAST=$(STAGE_DIR)/6_final_fast.spef \
  CHECK_SPARE_EDITS=$(FIX_EDITS)
SIGNOFF_PARTS := $(STAGE_DIR)/signoff_parts

signoff: gds views fix-synth sources fix-chains
	@mkdir -p $(SIGNOFF_PARTS)
	@rm -f $(SIGNOFF_PARTS)/*
	( signoff run signoff/$(DESIGN).toml; echo $$? > $(SIGNOFF_PARTS)/base.status ) > $(SIGNOFF_PARTS)/base.out 2>&1 & \
	( $(MAKE) base-checks; echo $$? > $(SIGNOFF_PARTS)/checks.status ) > $(SIGNOFF_PARTS)/checks.out 2>&1 & \
	( status=1; \
	  if $(MAKE) eco-revision; then \
	    status=0; \
	    $(MAKE) views-eco && $(MAKE) signoff-eco || status=1; \
	    $(MAKE) eco-figures-all || status=1; \
	  else \
	    echo "revision not built, so neither signed off nor measured"; \
	  fi; \
	  echo $$status > $(SIGNOFF_PARTS)/eco.status ) > $(SIGNOFF_PARTS)/eco.out 2>&1 & \
	( status=1; \
	  if $(MAKE) mfix-level; then \
	    status=0; \
	    $(MAKE) views-mfix && $(MAKE) signoff-mfix || status=1; \
	  else \
	    echo "metal-only level not built, so not signed off"; \
	  fi; \
	  echo $$status > $(SIGNOFF_PARTS)/mfix.status ) > $(SIGNOFF_PARTS)/mfix.out 2>&1 & \
	wait
	@failed=; for part in base checks eco mfix; do \
	  echo "== $$part"; cat $(SIGNOFF_PARTS)/$$part.out; \
	  [ "$$(cat $(SIGNOFF_PARTS)/$$part.status 2>/dev/null)" = 0 ] || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff parts failed:$$failed"; exit 1; fi; \
	echo "signoff parts: all passed"

# The project's own checks on the base's final database, the figures of its
# metal change and the patch stage's failing cases
.PHONY: base-checks

base-checks:
	$(MAKE) checks xcheck antenna-check fix-figures fix-patch-test chain-check-test $(FINAL_CHECKS)

# The revision's figures against the base, and the strict antenna deck on its GDS
eco-figures-all:
	status=0; \
	$(MAKE) eco-figures || status=1; \
	$(MAKE) antenna-check CHECK_GDS=build/$(DESIGN)_eco/6_final.gds ANTENNA_REPORTS=build/$(DESIGN)_eco/reports/antenna_strict || status=1; \
	exit $$status
