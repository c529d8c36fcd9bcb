# HAND-OFF VIEWS
# Built from the final database of each level. Each timing view is written
# in an OpenROAD session of its own, because with several corners loaded the
# fast view takes the slow corner's clock-to-output.
DESIGN ?= labasa_qx
FLOW ?= flow/$(DESIGN)
OPENROAD ?= openroad -no_init -exit
VIEW_THREADS ?= 2
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SCRIPTS := $(FLOW)/views.tcl $(FLOW)/setup.tcl $(FLOW)/func.sdc $(FLOW)/shift.sdc

BASE_DB ?= build/$(DESIGN)/6_final.odb
BASE_VIEWS ?= build/$(DESIGN)/views
ECO_DB ?= build/$(DESIGN)_eco/6_final.odb
ECO_VIEWS ?= build/$(DESIGN)_eco/views
MFIX_DB ?= build/$(DESIGN)_mfix/6_final.odb
MFIX_VIEWS ?= build/$(DESIGN)_mfix/views
COMMITTED_VIEWS := views

.PHONY: views views-eco views-mfix views-commit release-sums view-readback

# level, database, view folder, revision
define level_views
$(1)_DB := $(2)
$(1)_DIR := $(3)
$(1)_COMMITTED := $(3)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(3)/$(1)_$(mode).sdc)
$(1)_SPEF := $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).spef)
$(1)_PRODUCTS := $(dir $(2))6_final.gds $(dir $(2))6_final.v
$(1)_RUN := VIEW_DB=$(2) VIEW_DIR=$(3) VIEW_LEVEL=$(1) REVISION=$(4) THREADS=$(VIEW_THREADS) $(OPENROAD) $(FLOW)/views.tcl

$(3)/$(1).lef: $(2) $(FLOW)/views.tcl
	@mkdir -p $(3)
	VIEW=lef $$($(1)_RUN) > $(3)/lef.log 2>&1 || (tail -20 $(3)/lef.log; false)
	@grep -E "^abstract|^view" $(3)/lef.log

$(3)/$(1)_%.lib $(3)/$(1)_%.spef $(3)/$(1)_%.latency &: $(2) $(VIEW_SCRIPTS)
	@mkdir -p $(3)
	VIEW=$$* $$($(1)_RUN) > $(3)/$$*.log 2>&1 || (tail -20 $(3)/$$*.log; false)
	@grep -E "^clk_|^view" $(3)/$$*.log

# Reference pins are chosen over all three corners' parasitics.
$(3)/$(1)_%.sdc: $(2) $(VIEW_SCRIPTS) $$($(1)_SPEF)
	VIEW=sdc VIEW_MODE=$$* $$($(1)_RUN) > $(3)/sdc_$$*.log 2>&1 || (tail -20 $(3)/sdc_$$*.log; false)
	@grep -E "^view" $(3)/sdc_$$*.log
endef

$(eval $(call level_views,$(DESIGN),$(BASE_DB),$(BASE_VIEWS),))
$(eval $(call level_views,$(DESIGN)_eco,$(ECO_DB),$(ECO_VIEWS),eco))
$(eval $(call level_views,$(DESIGN)_mfix,$(MFIX_DB),$(MFIX_VIEWS),))

views: $($(DESIGN)_COMMITTED) $($(DESIGN)_SPEF) $($(DESIGN)_PRODUCTS)
views-eco: $($(DESIGN)_eco_COMMITTED) $($(DESIGN)_eco_SPEF) $($(DESIGN)_eco_PRODUCTS)
views-mfix: $($(DESIGN)_mfix_COMMITTED) $($(DESIGN)_mfix_SPEF) $($(DESIGN)_mfix_PRODUCTS)

# COMMITTED VIEWS
# LEF, Liberty and SDC of each level, under a folder of the level's name, so
# that sign-off's [[rebuilt]] holds each to the build it came from.
views-commit: views views-eco views-mfix
	@for level in $(DESIGN) $(DESIGN)_eco $(DESIGN)_mfix; do mkdir -p $(COMMITTED_VIEWS)/$$level; done
	cp $($(DESIGN)_COMMITTED) $(COMMITTED_VIEWS)/$(DESIGN)/
	cp $($(DESIGN)_eco_COMMITTED) $(COMMITTED_VIEWS)/$(DESIGN)_eco/
	cp $($(DESIGN)_mfix_COMMITTED) $(COMMITTED_VIEWS)/$(DESIGN)_mfix/
	@ls -l $(COMMITTED_VIEWS)/$(DESIGN) $(COMMITTED_VIEWS)/$(DESIGN)_eco $(COMMITTED_VIEWS)/$(DESIGN)_mfix

# RELEASE CHECKSUMS
# A table for the release notes: GDS, SPEF of each corner and netlist.
release-sums: views views-eco views-mfix
	@printf '%s\n' '.. table:: Checksums of the build products' '' \
	  '   ========================================================  ================================================================' \
	  '   file                                                      sha256' \
	  '   ========================================================  ================================================================'
	@for file in $($(DESIGN)_PRODUCTS) $($(DESIGN)_SPEF) $($(DESIGN)_eco_PRODUCTS) $($(DESIGN)_eco_SPEF) \
	    $($(DESIGN)_mfix_PRODUCTS) $($(DESIGN)_mfix_SPEF); do \
	  test -s $$file || { echo "$$file is missing" >&2; exit 1; }; sha256sum $$file | awk '{ printf "   %-56s  %s\n", $$2, $$1 }' || exit 1; \
	done
	@printf '%s\n' '   ========================================================  ================================================================'

# READBACK
# The block's LEF and Liberty are read by OpenROAD and OpenSTA under a small
# top, and its port timing is reported. A LEF without one pin and a missing
# Liberty must then fail the same script, or the readback proves nothing.
READBACK_LEVEL ?= $(DESIGN)
READBACK_DIR ?= $($(READBACK_LEVEL)_DIR)
READBACK_OUT := $(READBACK_DIR)/readback
READBACK_VIEWS := $(READBACK_DIR)/$(READBACK_LEVEL).lef $(READBACK_DIR)/$(READBACK_LEVEL)_slow.lib $(READBACK_DIR)/$(READBACK_LEVEL)_fast.lib
READBACK_LATENCY := $(READBACK_DIR)/$(READBACK_LEVEL)_slow.latency $(READBACK_DIR)/$(READBACK_LEVEL)_fast.latency
readback = READBACK_LEF=$(1) READBACK_SLOW=$(2) READBACK_FAST=$(3) READBACK_REPORT=$(4) READBACK_LATENCY="$(READBACK_LATENCY)" \
  $(OPENROAD) scripts/view_readback.tcl

view-readback: $(READBACK_VIEWS) $(READBACK_LATENCY) scripts/view_readback.tcl tests/cases/readback/top.v tests/cases/readback/top.sdc
	@mkdir -p $(READBACK_OUT)
	$(call readback,$(word 1,$(READBACK_VIEWS)),$(word 2,$(READBACK_VIEWS)),$(word 3,$(READBACK_VIEWS)),$(READBACK_OUT)/readback.rpt) \
	  > $(READBACK_OUT)/readback.log 2>&1 || (tail -30 $(READBACK_OUT)/readback.log; false)
	@cat $(READBACK_OUT)/readback.rpt
	awk '/^  PIN irq$$/ { skip = 1 } !skip { print } /^  END irq$$/ { skip = 0 }' $(word 1,$(READBACK_VIEWS)) > $(READBACK_OUT)/no_irq.lef
	@if $(call readback,$(READBACK_OUT)/no_irq.lef,$(word 2,$(READBACK_VIEWS)),$(word 3,$(READBACK_VIEWS)),$(READBACK_OUT)/no_irq.rpt) \
	  > $(READBACK_OUT)/no_irq.log 2>&1; then echo "readback passed a LEF without pin irq"; false; \
	  else echo "readback of a LEF without pin irq fails: $$(grep -m1 -E 'Error|error' $(READBACK_OUT)/no_irq.log)"; fi
	@if $(call readback,$(word 1,$(READBACK_VIEWS)),$(READBACK_OUT)/missing_slow.lib,$(word 3,$(READBACK_VIEWS)),$(READBACK_OUT)/missing.rpt) \
	  > $(READBACK_OUT)/missing.log 2>&1; then echo "readback passed without the slow Liberty"; false; \
	  else echo "readback without the slow Liberty fails: $$(grep -m1 -E 'Error|error' $(READBACK_OUT)/missing.log)"; fi

# RELEASE COMPARE
# The base's and the revision's products against release 1.1's, with GDS
# date records and SPEF *DATE lines left out. The final DEF stands for the
# final database, the metal-only level's start, whose .odb bytes differed
# between r16 and r17 where their DEF, GDS and netlists did not. The
# synthesis netlist is in the list too, so a run that wrote the base's
# netlist from patched RTL fails here.
# runs/release_1.1.sha256 was written by "release_sums.py write" from run
# r17's build with this list.
RELEASE_REFERENCE ?= runs/release_1.1.sha256
RELEASE_PRODUCTS := $(BUILD)/1_synth.v $(BUILD)/6_final.def \
  $($(DESIGN)_PRODUCTS) $($(DESIGN)_SPEF) $($(DESIGN)_COMMITTED) \
  $(dir $(ECO_DB))6_final.def \
  $($(DESIGN)_eco_PRODUCTS) $($(DESIGN)_eco_SPEF) $($(DESIGN)_eco_COMMITTED)

.PHONY: release-compare

release-compare:
	python3 scripts/release_sums.py compare $(RELEASE_REFERENCE)
