BUILD ?= build/labasa_qx
OPENROAD ?= openroad -no_init -exit

# DATABASES
# The checks read what the flow has written and never rebuild it, so they
# name no files as prerequisites. A missing database fails the check.
CHECK_FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
CHECK_SCAN_DB ?= $(BUILD)/3_place.odb
CHECK_SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.rpt
CHECK_CTS_DB ?= build/be/4_cts.odb

.PHONY: checks scan-check util-check hold-check skew-check sram-report

checks: scan-check util-check hold-check skew-check

scan-check:
	scripts/scan_shift.sh $(CHECK_SCAN_DB) $(CHECK_SCAN_CHAINS)

util-check:
	CHECK_DB=$(CHECK_FLOORPLAN_DB) $(OPENROAD) scripts/utilization.tcl

hold-check:
	CHECK_DB=$(CHECK_CTS_DB) $(OPENROAD) scripts/hold_area.tcl

# Parasitics come from CHECK_SPEF_SLOW and CHECK_SPEF_FAST when set, else from placement.
skew-check:
	CHECK_DB=$(CHECK_CTS_DB) $(OPENROAD) scripts/clock_skew.tcl

# SRAM TIMING
# Each SRAM's worst setup and hold slack at its pins, and setup from its
# read data, in func at the slow and fast corners on the final parasitics.
SRAM_REPORT_DB ?= $(BUILD)/6_final.odb
sram-report:
	@for corner in slow fast; do \
	  CHECK_DB=$(SRAM_REPORT_DB) CHECK_SPEF=$(dir $(SRAM_REPORT_DB))6_final_$$corner.spef CHECK_MODE=func CHECK_CORNER=$$corner \
	    $(OPENROAD) scripts/sram_timing.tcl 2>&1 | grep -E "^sram|rror" || exit 1; \
	done
