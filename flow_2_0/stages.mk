# Floorplan, power grid and placement

LAYOUT := $(BUILD20)/layout
LAYOUT_LOGS := $(LAYOUT)/logs
LAYOUT_NETLIST := $(BUILD20)/synth/$(DESIGN).v
LAYOUT_SDC := flow_2_0/$(DESIGN)_func.sdc
LAYOUT_SETTINGS := PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_NETLIST=$(CURDIR)/$(LAYOUT_NETLIST) \
    FLOW_SDC=$(CURDIR)/$(LAYOUT_SDC) RESULTS_DIR=$(CURDIR)/$(LAYOUT) NUM_CORES=$(CORES) \
    QT_QPA_PLATFORM=offscreen
OPENROAD_RUN := openroad -exit -no_init -threads $(CORES)

# $(call layout_run,SCRIPT,LOG,EXTRA SETTINGS)
layout_run = mkdir -p $(LAYOUT_LOGS) && \
    { time env $(LAYOUT_SETTINGS) $(3) $(OPENROAD_RUN) $(1) ; } > $(LAYOUT_LOGS)/$(2).log 2>&1 || \
    { tail -30 $(LAYOUT_LOGS)/$(2).log; exit 1; }

# Content stamps
# Each stage hashes its own scripts and the stamp of the stage before it, so a
# stage reruns when anything upstream changes content.
$(STAMPS)/floorplan.sha: $(LAYOUT_NETLIST) build/platform/asap7.manifest FORCE
	@$(call stamp,$@,flow_2_0/common.tcl flow_2_0/floorplan.tcl flow_2_0/release_1_2_die.def $(LAYOUT_NETLIST) build/platform/asap7.manifest,$(LAYOUT_SETTINGS),&& openroad -version)

$(STAMPS)/pdn.sha: $(STAMPS)/floorplan.sha FORCE
	@$(call stamp,$@,$(STAMPS)/floorplan.sha flow_2_0/pdn.tcl)

$(STAMPS)/place_global.sha: $(STAMPS)/pdn.sha $(LAYOUT_SDC) FORCE
	@$(call stamp,$@,$(STAMPS)/pdn.sha flow_2_0/place.tcl $(LAYOUT_SDC))

$(STAMPS)/place.sha: $(STAMPS)/place_global.sha FORCE
	@$(call stamp,$@,$(STAMPS)/place_global.sha)

# Stages
$(LAYOUT)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(LAYOUT_NETLIST)
	$(call layout_run,flow_2_0/floorplan.tcl,2_floorplan)
	grep -aE "^Outline|^Pins" $(LAYOUT_LOGS)/2_floorplan.log

$(LAYOUT)/2_pdn.odb: $(STAMPS)/pdn.sha | $(LAYOUT)/2_floorplan.odb
	$(call layout_run,flow_2_0/pdn.tcl,2_pdn)

$(LAYOUT)/3_2_place_dp.odb: $(STAMPS)/place_global.sha | $(LAYOUT)/2_pdn.odb
	$(call layout_run,flow_2_0/place.tcl,3_1_place_global,PLACE_PART=global)
	grep -aE "^Step|^Scan|^worst slack|^tns|^Design area|^Cells" $(LAYOUT_LOGS)/3_1_place_global.log

$(LAYOUT)/3_1_place_gp.odb: $(LAYOUT)/3_2_place_dp.odb ;

$(LAYOUT)/3_place.odb: $(STAMPS)/place.sha | $(LAYOUT)/3_2_place_dp.odb
	$(call layout_run,flow_2_0/place.tcl,3_2_place_repair,PLACE_PART=detail)
	grep -aE "^Step|^worst slack|^tns|^Design area|^Cells|^Percentage drop" $(LAYOUT_LOGS)/3_2_place_repair.log

.PHONY: floorplan pdn place-global place
floorplan: $(LAYOUT)/2_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
place-global: $(LAYOUT)/3_2_place_dp.odb
place: $(LAYOUT)/3_place.odb

# Floorplan and scan targets
FLOORPLAN_CHECK_DB ?= $(LAYOUT)/3_place.odb

.PHONY: check-floorplan check-floorplan-global check-floorplan-selftest
check-floorplan: $(FLOORPLAN_CHECK_DB)
	$(call layout_run,scripts/check_floorplan.tcl,check_floorplan,CHECK_DB=$(CURDIR)/$<)
	grep -aE "^(PASS|FAIL)" $(LAYOUT_LOGS)/check_floorplan.log | grep -vE "^PASS macro (inside|overlap|orientation|pins)"
	grep -a "^Floorplan check" $(LAYOUT_LOGS)/check_floorplan.log

check-floorplan-global: $(LAYOUT)/3_2_place_dp.odb
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_CHECK_DB=$<

# The check must fail on a copy of the placed block with one macro moved a
# quarter of an M4 pitch off its track.
define off_track_macro
read_db $(CURDIR)/$(LAYOUT)/3_2_place_dp.odb
set inst [[ord::get_db_block] findInst {u_series_state.u_sram.u_macro}]
lassign [$$inst getLocation] x y
$$inst setPlacementStatus PLACED
$$inst setLocation $$x [expr {$$y + 12}]
$$inst setPlacementStatus FIRM
write_db $(CURDIR)/$(LAYOUT)/selftest/off_track.odb
endef
export off_track_macro

check-floorplan-selftest: $(LAYOUT)/3_2_place_dp.odb
	mkdir -p $(LAYOUT)/selftest $(LAYOUT_LOGS)
	printf '%s\n' "$$off_track_macro" > $(LAYOUT)/selftest/off_track.tcl
	$(OPENROAD_RUN) $(LAYOUT)/selftest/off_track.tcl > $(LAYOUT_LOGS)/selftest_off_track.log 2>&1
	@if env $(LAYOUT_SETTINGS) CHECK_DB=$(CURDIR)/$(LAYOUT)/selftest/off_track.odb $(OPENROAD_RUN) \
	    scripts/check_floorplan.tcl > $(LAYOUT_LOGS)/check_floorplan_selftest.log 2>&1; then \
	    echo "check_floorplan passed a macro off its tracks"; exit 1; fi
	@grep -a "^FAIL macro pins on M4 tracks: u_series_state" $(LAYOUT_LOGS)/check_floorplan_selftest.log || \
	    { tail -20 $(LAYOUT_LOGS)/check_floorplan_selftest.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan fails as it should"

# Landing checks run the flow through global placement
WITHDRAWN_CHECKED += $(LAYOUT)/3_2_place_dp.odb
EARLY_DATABASE := $(LAYOUT)/3_2_place_dp.odb
CI_TARGETS += check-floorplan-global check-floorplan-selftest
-include flow_2_0/finish.mk

# Worst setup path of each pipeline class, for the run records
PATHS_DB ?= $(LAYOUT)/3_place.odb
.PHONY: report-path-classes
report-path-classes: $(PATHS_DB)
	@mkdir -p $(LAYOUT)/reports
	env $(LAYOUT_SETTINGS) PATHS_DB=$(CURDIR)/$(PATHS_DB) $(OPENROAD_RUN) flow_2_0/path_classes.tcl \
	    > $(LAYOUT)/reports/path_classes_$(basename $(notdir $(PATHS_DB))).log 2>&1 || \
	    { tail -5 $(LAYOUT)/reports/path_classes_$(basename $(notdir $(PATHS_DB))).log; exit 1; }
	@sed -n '/^Path classes/,/^$$/p' $(LAYOUT)/reports/path_classes_$(basename $(notdir $(PATHS_DB))).log
