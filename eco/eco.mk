# Release 1.1 as an ECO on the routed database of release 1.0
#
# Release 1.0 is built by the stages above from flow/, which stays as it was
# released, and from its sources, derived below. Release 1.1 is the RTL and
# testbench patch in eco/, synthesized, and patched into release 1.0's final
# database by eco/patch.tcl. Its repair, fill, GDS, views and checks follow.

ECO_LOGS := $(ECO)/logs
ECO_PATCH := eco/release_1_1.patch
ECO_SCRIPTS := eco/patch.tcl eco/cones.tcl eco/spares.tcl eco/chains.tcl flow/common.tcl

# Release 1.1's sources: release 1.2's with eco/release_1_2.patch reversed
$(STAMPS)/eco_source.sha: $(STAMPS)/eco12_source.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco12_source.sha $(ECO12_PATCH))

$(ECO_SOURCE)/rtl/files.f: $(STAMPS)/eco_source.sha | $(ECO12_SOURCE)/rtl/files.f
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO12_SOURCE)/rtl $(ECO12_SOURCE)/tb $(ECO_SOURCE)/
	patch -R -E -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO12_PATCH)

$(ECO_SOURCE)/rtl/%.sv $(ECO_SOURCE)/tb/%.sv: $(ECO_SOURCE)/rtl/files.f ;

# Release 1.0's sources: release 1.1's with eco/release_1_1.patch reversed
$(STAMPS)/source_10.sha: $(STAMPS)/eco_source.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco_source.sha $(ECO_PATCH))

$(SOURCE_10)/rtl/files.f: $(STAMPS)/source_10.sha | $(ECO_SOURCE)/rtl/files.f
	rm -rf $(SOURCE_10)
	mkdir -p $(SOURCE_10)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(SOURCE_10)/
	patch -R -E -d $(SOURCE_10) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)

$(SOURCE_10)/rtl/%.sv $(SOURCE_10)/tb/%.sv: $(SOURCE_10)/rtl/files.f ;

.PHONY: source-10
source-10: $(SOURCE_10)/rtl/files.f

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/rtl/files.f

# Synthesis of release 1.1
#
# The flow's settings are release 1.0's, with the patched sources.
ECO_RTL_FILES = $(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ECO_SOURCE)/rtl/files.f 2>/dev/null))
ECO_SYNTH_WORK := $(CURDIR)/$(ECO)/synth/orfs
ECO_SYNTH_RESULTS := $(ECO_SYNTH_WORK)/results/asap7/$(DESIGN)/base
ECO_SYNTH_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_SYNTH_WORK) \
    PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' \
    'VERILOG_FILES=$(ECO_RTL_FILES)'

$(STAMPS)/eco_synth.sha: $(ECO_SOURCE)/rtl/files.f build/platform/asap7.manifest FORCE
	@$(call stamp,$@,$(ECO_SOURCE)/rtl/files.f $(ECO_RTL_FILES) flow/config.mk build/platform/asap7.manifest,$(ECO_SYNTH_SETTINGS),&& yosys -V && openroad -version)

$(ECO)/synth/$(DESIGN).v: $(STAMPS)/eco_synth.sha
	rm -rf $(ECO_SYNTH_WORK)
	mkdir -p $(ECO)/synth
	$(MAKE) -C $(FLOW_HOME) $(ECO_SYNTH_SETTINGS) synth > $(ECO)/synth/synth.log 2>&1 || { tail -40 $(ECO)/synth/synth.log; exit 1; }
	cp $(ECO_SYNTH_RESULTS)/1_synth.odb $(ECO)/synth/$(DESIGN).odb
	cp $(ECO_SYNTH_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(ECO)/synth/$(DESIGN).stat
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $@
	grep -E "cells$$|Chip area" $(ECO)/synth/$(DESIGN).stat

$(ECO)/synth/$(DESIGN).odb: $(ECO)/synth/$(DESIGN).v ;

.PHONY: eco-synth
eco-synth: $(ECO)/synth/$(DESIGN).v

# Changed logic
#
# Both releases are mapped to Yosys's generic gates, and the sinks whose
# logic differs are the ones that the patch rebuilds.
# $(call generic_netlist,FILES,JSON)
generic_netlist = mkdir -p $(ECO)/compare && env PLATFORM_DIR=$(PLATFORM_DIR) GENERIC_FILES="$(1)" \
    GENERIC_JSON=$(CURDIR)/$(2) yosys -q -l $(basename $(2)).log -c eco/generic.tcl > /dev/null

$(STAMPS)/eco_compare.sha: $(ECO_SOURCE)/rtl/files.f build/platform/asap7.manifest FORCE
	@$(call stamp,$@,$(SOURCE_10)/rtl/files.f $(RTL_FILES) $(ECO_SOURCE)/rtl/files.f $(ECO_RTL_FILES) eco/generic.tcl eco/changed_sinks.py,,&& yosys -V)

$(ECO)/changed_sinks.txt: $(STAMPS)/eco_compare.sha
	$(call generic_netlist,$(RTL_FILES),$(ECO)/compare/release_1_0.json)
	$(call generic_netlist,$(ECO_RTL_FILES),$(ECO)/compare/release_1_1.json)
	python3 eco/changed_sinks.py $(ECO)/compare/release_1_0.json $(ECO)/compare/release_1_1.json --out $@

# Layout stages of release 1.1
ECO_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_NETLIST=$(CURDIR)/$(ECO)/synth/$(DESIGN).v \
    FLOW_SDC=$(CURDIR)/$(LAYOUT_SDC) RESULTS_DIR=$(CURDIR)/$(ECO) NUM_CORES=$(CORES) \
    QT_QPA_PLATFORM=offscreen
ECO_RUN := openroad -exit -no_init -threads $(ROUTE_THREADS)

# $(call eco_run,SCRIPT,LOG,EXTRA SETTINGS)
eco_run = mkdir -p $(ECO_LOGS) && \
    { time env $(ECO_SETTINGS) $(3) $(ECO_RUN) $(1) ; } > $(ECO_LOGS)/$(2).log 2>&1 || \
    { tail -30 $(ECO_LOGS)/$(2).log; exit 1; }

$(STAMPS)/eco_patch.sha: $(STAMPS)/eco_synth.sha $(STAMPS)/finish.sha $(ECO)/changed_sinks.txt FORCE
	@$(call stamp,$@,$(STAMPS)/eco_synth.sha $(STAMPS)/finish.sha $(ECO)/changed_sinks.txt $(ECO_SCRIPTS))

$(STAMPS)/eco_repair.sha: $(STAMPS)/eco_patch.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco_patch.sha eco/repair.tcl flow/eco_vt.tcl flow/clock.tcl)

$(STAMPS)/eco_supply.sha: $(STAMPS)/eco_repair.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco_repair.sha eco/supply.tcl)

$(STAMPS)/eco_finish.sha: $(STAMPS)/eco_supply.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco_supply.sha flow/finish.tcl)

$(STAMPS)/eco_gds.sha: $(STAMPS)/eco_finish.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco_finish.sha,$(FLOW_HOME),&& klayout -v)

# The patch: changed cones, spare cells, chains, incremental routing
$(ECO)/5_2_route.odb: $(STAMPS)/eco_patch.sha | $(ECO)/synth/$(DESIGN).v $(LAYOUT)/final.odb
	$(call eco_run,eco/patch.tcl,patch,BASE_DB=$(CURDIR)/$(LAYOUT)/final.odb \
	    CHANGED_SINKS=$(CURDIR)/$(ECO)/changed_sinks.txt NEW_SYNTH_DB=$(CURDIR)/$(ECO)/synth/$(DESIGN).odb)
	grep -E "^Patch|^Spares|^Step|^Corner|^Scan chain" $(ECO_LOGS)/patch.log

$(ECO)/patch_report.txt $(ECO)/scan_chains.txt $(ECO)/spare_map.txt: $(ECO)/5_2_route.odb ;
$(ECO)/repair_list.txt: $(ECO)/5_3_eco.odb ;

# Repair of what the patch moved, on extracted parasitics
$(ECO)/5_3_eco.odb: $(STAMPS)/eco_repair.sha | $(ECO)/5_2_route.odb
	$(call eco_run,eco/repair.tcl,repair_find,REPAIR_PART=find)
	$(call eco_run,eco/repair.tcl,repair_apply,REPAIR_PART=apply)
	grep -E "^Timing|^Corner|^Repair|^Step|^Threshold" $(ECO_LOGS)/repair_find.log $(ECO_LOGS)/repair_apply.log
	test -f $@

# The spare gates' supply pins, on the repaired database in place
$(ECO)/supply.done: $(STAMPS)/eco_supply.sha | $(ECO)/5_3_eco.odb
	$(call eco_run,eco/supply.tcl,supply)
	grep -E "^Supply" $(ECO_LOGS)/supply.log
	touch $@

$(ECO)/final.odb: $(STAMPS)/eco_finish.sha | $(ECO)/supply.done
	$(call eco_run,flow/finish.tcl,6_finish)
	grep -E "^Cells|^Design area|^Corner|^worst slack|^tns" $(ECO_LOGS)/6_finish.log

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb ;

$(ECO)/final.gds: $(STAMPS)/eco_gds.sha | $(ECO)/final.def
	$(call stream_gds,$(ECO),$@)

.PHONY: eco-patch eco-repair eco-finish
eco-patch: $(ECO)/5_2_route.odb
eco-repair: $(ECO)/5_3_eco.odb
eco-finish: $(ECO)/final.odb $(ECO)/final.gds


# Frozen table of release 1.1's sign-off, from the patch report. Release
# 1.2's sign-off starts from release 1.1 and has a table of its own.
$(ECO)/frozen.toml: $(ECO)/patch_report.txt $(ECO)/repair_list.txt eco/frozen_list.py
	python3 eco/frozen_list.py $< --release 1.1 --repair $(ECO)/repair_list.txt --out $@

# Withdrawn memory shape in release 1.1's synthesis
WITHDRAWN_CHECKED += $(ECO)/synth/$(DESIGN).v
