BUILD ?= build/labasa_qx
OPENROAD ?= openroad -no_init -exit

# DATABASES
# The checks read what the flow has written and never rebuild it, so they
# name no files as prerequisites. A missing database fails the check.
CHECK_FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
CHECK_SCAN_DB ?= $(BUILD)/3_place.odb
CHECK_SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.rpt
CHECK_CTS_DB ?= build/be/4_cts.odb
# The final-database runs give CHECK_SCAN_DB, and the spare check follows it
CHECK_SPARE_DB ?= $(CHECK_SCAN_DB)

.PHONY: checks chain-check chain-check-test scan-check util-check hold-check skew-check spare-check spare-check-test \
  sram-report clock-pin-report

checks: chain-check scan-check util-check hold-check skew-check spare-check

# CHECK TESTS
# The verdict of one case of a check's test, in the shell loop of its
# recipe: the check's first PASS or FAIL line in $$out ($(1) names the
# check) against $$want, with a FAIL naming each line of $$expected.
# Sets ok, and failed on a miss.
judge_case = verdict=$$(grep -E "^(PASS|FAIL) $(1):" $$out | head -1); got=$${verdict%% *}; \
  ok=1; [ "$$got" = "$$want" ] || ok=0; \
  case $$want:$$status in PASS:0|FAIL:1) ;; *) ok=0 ;; esac; \
  [ $$want = PASS ] || [ -s $$expected ] || ok=0; \
  while IFS= read -r text; do \
    case "$$verdict" in *"$$text"*) ;; *) echo "$(1) test: $$name verdict does not name $$text"; ok=0 ;; esac; \
  done < $$expected; \
  echo "$(1) test: $$name gave $${got:-nothing} (exit $$status), expected $$want"; \
  [ $$ok = 1 ] || { failed=1; tail -3 $$out; }

# SCAN CHAINS
# Every functional flop on one of the chains, each at the chain report's
# length, and the spares that the edit list leaves untaken off them. Then
# the shift of every chain at that length through the database's netlist.
CHECK_SPARE_EDITS ?=
CHAIN_RUN = CHECK_DB=$(1) CHECK_SCAN_CHAINS=$(2) CHECK_SPARE_EDITS=$(3) $(OPENROAD) scripts/check_chains.tcl

chain-check:
	$(call CHAIN_RUN,$(CHECK_SCAN_DB),$(CHECK_SCAN_CHAINS),$(CHECK_SPARE_EDITS))

# A level changed in metal must pass, and fail with its taken flops cut out
# of their chains again, with their edit list left out (they count as
# untaken spares then), with a chain's length off by one in the report,
# and with no edit list or no report where one is named.
CHAIN_TEST_DIR ?= $(BUILD)/chain_test
CHAIN_CASES := good:PASS unstitched:FAIL untaken:FAIL length:FAIL noedits:FAIL noreport:FAIL

chain-check-test: scripts/check_chains.tcl flow/lib/chains.tcl tests/cases/chains/make_bad.tcl
	@mkdir -p $(CHAIN_TEST_DIR)
	@failed=0; \
	for entry in $(CHAIN_CASES); do \
	  name=$${entry%%:*}; want=$${entry#*:}; out=$(CHAIN_TEST_DIR)/$$name.out; expected=$(CHAIN_TEST_DIR)/$$name.expect; \
	  database=$(CHECK_SCAN_DB); report=$(CHECK_SCAN_CHAINS); edits=$(CHECK_SPARE_EDITS); : > $$expected; \
	  case $$name in \
	    unstitched) database=$(CHAIN_TEST_DIR)/$$name.odb; \
	       CASE_DB=$(CHECK_SCAN_DB) CASE_EDITS=$(CHECK_SPARE_EDITS) CASE_OUT=$$database \
	         $(OPENROAD) tests/cases/chains/make_bad.tcl > $(CHAIN_TEST_DIR)/$$name.make.log 2>&1 \
	         || { echo "chain check test: no $$name case"; failed=1; continue; }; \
	       sed -n 's/^expect //p' $(CHAIN_TEST_DIR)/$$name.make.log > $$expected ;; \
	    untaken) edits=; echo "untaken spare flops on a chain" > $$expected ;; \
	    length) report=$(CHAIN_TEST_DIR)/$$name.rpt; \
	       awk '$$1 == "chain" && $$2 == 0 { $$4 = $$4 + 1 } { print }' $(CHECK_SCAN_CHAINS) > $$report; \
	       echo "chain 0 has" > $$expected ;; \
	    noedits) edits=$(CHAIN_TEST_DIR)/none.edits; rm -f $$edits; echo "no edit list" > $$expected ;; \
	    noreport) report=$(CHAIN_TEST_DIR)/none.rpt; rm -f $$report; echo "no chain report" > $$expected ;; \
	  esac; \
	  $(call CHAIN_RUN,$$database,$$report,$$edits) > $$out 2>&1; status=$$?; \
	  $(call judge_case,chain check); \
	  [ $$database = $(CHECK_SCAN_DB) ] || rm -f $$database; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS chain check test"; else echo "FAIL chain check test"; exit 1; fi

scan-check:
	scripts/scan_shift.sh $(CHECK_SCAN_DB) $(CHECK_SCAN_CHAINS)

util-check:
	CHECK_DB=$(CHECK_FLOORPLAN_DB) $(OPENROAD) scripts/utilization.tcl

hold-check:
	CHECK_DB=$(CHECK_CTS_DB) $(OPENROAD) scripts/hold_area.tcl

# Parasitics come from CHECK_SPEF_SLOW and CHECK_SPEF_FAST when set, else from placement.
skew-check:
	CHECK_DB=$(CHECK_CTS_DB) $(OPENROAD) scripts/clock_skew.tcl

# SPARE CELLS
# Every spare tied, unloaded and on its own clock, and a complete group
# within 200 um of every register. With an edit list (a level changed in
# metal) the spares it takes must be in use and the gates it frees tied
# like spares, and the cover is reported but not required.
SPARE_RUN = CHECK_DB=$(1) CHECK_SPARE_EDITS=$(2) $(OPENROAD) scripts/spare_check.tcl

spare-check:
	$(call SPARE_RUN,$(CHECK_SPARE_DB),$(CHECK_SPARE_EDITS))

# The database must pass, and fail with one spare gate driving a functional
# pin and one group removed, with one spare input on a functional net, or
# with no database. Each bad case lists what the verdict must name.
# With an edit list the database must pass with it, and with one more gate
# moved onto a spare. It must fail with an untaken spare loaded or on a
# functional net, with a take line for a spare that is still tied, with a
# free line for a gate that is still loaded, with a line not understood,
# or with no edit list.
SPARE_TEST_DIR ?= $(BUILD)/spare_test
SPARE_CASES := good:PASS bad:FAIL input:FAIL missing:FAIL
SPARE_EDIT_CASES := good:PASS swap:PASS untaken:FAIL input:FAIL tied:FAIL loaded:FAIL unparsed:FAIL noedits:FAIL

spare-check-test: scripts/spare_check.tcl tests/cases/spares/make_bad.tcl
	@mkdir -p $(SPARE_TEST_DIR)
	@failed=0; \
	for entry in $(if $(CHECK_SPARE_EDITS),$(SPARE_EDIT_CASES),$(SPARE_CASES)); do \
	  name=$${entry%%:*}; want=$${entry#*:}; out=$(SPARE_TEST_DIR)/$$name.out; \
	  database=$(SPARE_TEST_DIR)/$$name.odb; expected=$(SPARE_TEST_DIR)/$$name.expect; \
	  edits=$(CHECK_SPARE_EDITS); \
	  : > $$expected; \
	  case $$name in \
	    good) database=$(CHECK_SPARE_DB) ;; \
	    missing) rm -f $$database; echo "no database" > $$expected ;; \
	    noedits) database=$(CHECK_SPARE_DB); edits=$(SPARE_TEST_DIR)/none.edits; rm -f $$edits; \
	       echo "no edit list" > $$expected ;; \
	    unparsed) database=$(CHECK_SPARE_DB); edits=$(SPARE_TEST_DIR)/$$name.edits; \
	       { cat $(CHECK_SPARE_EDITS); echo "take"; } > $$edits; echo "not understood: take" > $$expected ;; \
	    *) [ -z "$$edits" ] || edits=$(SPARE_TEST_DIR)/$$name.edits; \
	       CASE_DB=$(CHECK_SPARE_DB) CASE_OUT=$$database CASE_KIND=$$name \
	         CASE_EDITS=$(CHECK_SPARE_EDITS) CASE_EDITS_OUT=$$edits $(OPENROAD) tests/cases/spares/make_bad.tcl \
	         > $(SPARE_TEST_DIR)/$$name.make.log 2>&1 || { echo "spare check test: no $$name case"; failed=1; continue; }; \
	       sed -n 's/^expect //p' $(SPARE_TEST_DIR)/$$name.make.log > $$expected ;; \
	  esac; \
	  $(call SPARE_RUN,$$database,$$edits) > $$out 2>&1; status=$$?; \
	  $(call judge_case,spare check); \
	  [ $$database = $(CHECK_SPARE_DB) ] || rm -f $$database; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS spare check test"; else echo "FAIL spare check test"; exit 1; fi

# SRAM TIMING
# Each SRAM's worst setup and hold slack at its pins, and setup from its
# read data, in func at the slow and fast corners on the final parasitics.
SRAM_REPORT_DB ?= $(BUILD)/6_final.odb
sram-report:
	@for corner in slow fast; do \
	  CHECK_DB=$(SRAM_REPORT_DB) CHECK_SPEF=$(dir $(SRAM_REPORT_DB))6_final_$$corner.spef CHECK_MODE=func CHECK_CORNER=$$corner \
	    $(OPENROAD) scripts/sram_timing.tcl 2>&1 | grep -E "^sram|rror" || exit 1; \
	done

# CLOCK PIN SLEW
# The slowest clock pins at the typical corner with the net and driver of
# each, and the pins on leaf against branch nets (a report, not a check).
clock-pin-report:
	@mkdir -p $(dir $(SRAM_REPORT_DB))reports
	CHECK_DB=$(SRAM_REPORT_DB) CHECK_SPEF=$(dir $(SRAM_REPORT_DB))6_final_typ.spef \
	  $(OPENROAD) scripts/clock_pin_report.tcl > $(dir $(SRAM_REPORT_DB))reports/clock_pins.log 2>&1 \
	  || { tail -20 $(dir $(SRAM_REPORT_DB))reports/clock_pins.log; exit 1; }
	@grep -E "^clock pins" $(dir $(SRAM_REPORT_DB))reports/clock_pins.log
