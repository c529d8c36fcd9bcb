include flow/labasa_qx/config.mk
OPENROAD := openroad -no_init -exit

.PHONY: test xcheck synth floorplan place picture picture-final picture-spares picture-congestion check-floorplan early clean-flow

# The test command: the sign-off front checks, with coverage and mutants.
test: sources
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8

xcheck: sources
	scripts/x_check.sh

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb $(BUILD)/reports/3_place.summary.rpt

$(BUILD)/1_synth.v: $(RTL) $(FLOW)/synth.tcl $(FLOW)/abc.script $(FLOW)/setup.tcl
	@mkdir -p $(BUILD)
	yosys -c $(FLOW)/synth.tcl > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; false)
	@cat $(BUILD)/reports/synth_counts.rpt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl $(SDC) flow/lib/openroad.tcl
	$(OPENROAD) $(FLOW)/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; false)
	@grep -E "^Core|^Row|utilization" $(BUILD)/floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(FLOW)/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl
	$(OPENROAD) $(FLOW)/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; false)

$(BUILD)/reports/3_place.summary.rpt: $(BUILD)/3_place.odb $(FLOW)/report_place.tcl
	$(OPENROAD) $(FLOW)/report_place.tcl > $(BUILD)/report_place.log 2>&1 || (tail -20 $(BUILD)/report_place.log; false)
	@cat $@

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD)/3_place.odb CHECK_SCAN_CHAINS=$(BUILD)/reports/scan_chains.rpt $(OPENROAD) scripts/check_chains.tcl

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/reports

picture: $(BUILD)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(FLOW)/picture.tcl > $(BUILD)/picture.log 2>&1

picture-final: $(BUILD)/6_final.odb
	PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(FLOW)/picture.tcl > $(BUILD)/picture_final.log 2>&1

picture-spares: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(FLOW)/picture_spares.tcl > $(BUILD)/picture_spares.log 2>&1

include flow/labasa_qx/checks.mk
include flow/labasa_qx/fix.mk
include flow/labasa_qx/backend.mk
include flow/labasa_qx/views.mk
include flow/labasa_qx/antenna.mk
include flow/labasa_qx/revision.mk
include flow/labasa_qx/mfix.mk

picture-congestion: $(BUILD)/5_1_grt.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(FLOW)/picture_congestion.tcl > $(BUILD)/picture_congestion.log 2>&1
