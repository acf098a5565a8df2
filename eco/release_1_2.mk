# Release 1.2 as a metal-only change on the routed database of release 1.1
#
# Release 1.1 is built by eco/eco.mk and stays as it was released. Release
# 1.2's sources are rtl/ and tb/, and eco/release_1_2.patch is the change
# from release 1.1's sources to them. Its new logic takes spare cells that
# release 1.1 placed, by the table in eco/release_1_2_spares.txt, so no cell
# is added, removed or moved.

ECO12_LOGS := $(ECO12)/logs
ECO12_LOGIC := eco/release_1_2_logic.txt

# Release 1.2's sources are rtl/ and tb/ as committed (the bench and model are
# locked). The copy holds the sources that a build and the sign-off read.
ECO12_SOURCE_FILES = $(sort $(wildcard rtl/*)) $(sort $(wildcard tb/*.sv))

$(STAMPS)/eco12_source.sha: FORCE
	@$(call stamp,$@,$(ECO12_SOURCE_FILES))

$(ECO12_SOURCE)/rtl/files.f: $(STAMPS)/eco12_source.sha
	rm -rf $(ECO12_SOURCE)
	mkdir -p $(ECO12_SOURCE)/rtl $(ECO12_SOURCE)/tb
	cp rtl/* $(ECO12_SOURCE)/rtl/
	cp tb/*.sv $(ECO12_SOURCE)/tb/

$(ECO12_SOURCE)/rtl/%.sv $(ECO12_SOURCE)/tb/%.sv: $(ECO12_SOURCE)/rtl/files.f ;

.PHONY: eco12-source
eco12-source: $(ECO12_SOURCE)/rtl/files.f

# Synthesis of release 1.2, with the released settings
ECO12_RTL_FILES = $(addprefix $(CURDIR)/$(ECO12_SOURCE)/,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ECO12_SOURCE)/rtl/files.f 2>/dev/null))
ECO12_SYNTH_WORK := $(CURDIR)/$(ECO12)/synth/orfs
ECO12_SYNTH_RESULTS := $(ECO12_SYNTH_WORK)/results/asap7/$(DESIGN)/base
ECO12_SYNTH_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO12_SYNTH_WORK) \
    PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' \
    'VERILOG_FILES=$(ECO12_RTL_FILES)'

$(STAMPS)/eco12_synth.sha: $(ECO12_SOURCE)/rtl/files.f build/platform/asap7.manifest FORCE
	@$(call stamp,$@,$(ECO12_SOURCE)/rtl/files.f $(ECO12_RTL_FILES) flow/config.mk build/platform/asap7.manifest,$(ECO12_SYNTH_SETTINGS),&& yosys -V && openroad -version)

$(ECO12)/synth/$(DESIGN).v: $(STAMPS)/eco12_synth.sha
	rm -rf $(ECO12_SYNTH_WORK)
	mkdir -p $(ECO12)/synth
	$(MAKE) -C $(FLOW_HOME) $(ECO12_SYNTH_SETTINGS) synth > $(ECO12)/synth/synth.log 2>&1 || { tail -40 $(ECO12)/synth/synth.log; exit 1; }
	cp $(ECO12_SYNTH_RESULTS)/1_synth.odb $(ECO12)/synth/$(DESIGN).odb
	cp $(ECO12_SYNTH_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(ECO12)/synth/$(DESIGN).stat
	cp $(ECO12_SYNTH_RESULTS)/1_2_yosys.v $@
	grep -E "cells$$|Chip area" $(ECO12)/synth/$(DESIGN).stat

.PHONY: eco12-synth
eco12-synth: $(ECO12)/synth/$(DESIGN).v

# Changed logic, between the generic gates of releases 1.1 and 1.2
$(STAMPS)/eco12_compare.sha: $(ECO12_SOURCE)/rtl/files.f build/platform/asap7.manifest FORCE
	@$(call stamp,$@,$(ECO_SOURCE)/rtl/files.f $(ECO_RTL_FILES) $(ECO12_SOURCE)/rtl/files.f $(ECO12_RTL_FILES) eco/generic.tcl eco/changed_sinks.py,,&& yosys -V)

$(ECO12)/changed_sinks.txt: $(STAMPS)/eco12_compare.sha
	mkdir -p $(ECO12)/compare
	env PLATFORM_DIR=$(PLATFORM_DIR) GENERIC_FILES="$(ECO_RTL_FILES)" GENERIC_JSON=$(CURDIR)/$(ECO12)/compare/release_1_1.json \
	    yosys -q -l $(ECO12)/compare/release_1_1.log -c eco/generic.tcl > /dev/null
	env PLATFORM_DIR=$(PLATFORM_DIR) GENERIC_FILES="$(ECO12_RTL_FILES)" GENERIC_JSON=$(CURDIR)/$(ECO12)/compare/release_1_2.json \
	    yosys -q -l $(ECO12)/compare/release_1_2.log -c eco/generic.tcl > /dev/null
	python3 eco/changed_sinks.py $(ECO12)/compare/release_1_1.json $(ECO12)/compare/release_1_2.json --out $@

# Layout stages of release 1.2
ECO12_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(CURDIR)/$(LAYOUT_SDC) \
    RESULTS_DIR=$(CURDIR)/$(ECO12) NUM_CORES=$(CORES) QT_QPA_PLATFORM=offscreen

# $(call eco12_run,SCRIPT,LOG,EXTRA SETTINGS)
eco12_run = mkdir -p $(ECO12_LOGS) && \
    { time env $(ECO12_SETTINGS) $(3) $(ECO_RUN) $(1) ; } > $(ECO12_LOGS)/$(2).log 2>&1 || \
    { tail -30 $(ECO12_LOGS)/$(2).log; exit 1; }

$(STAMPS)/eco12_spares.sha: $(STAMPS)/eco_finish.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco_finish.sha $(ECO12_LOGIC) eco/pick_spares.tcl)

$(STAMPS)/eco12_metal.sha: $(STAMPS)/eco_finish.sha $(STAMPS)/eco12_synth.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco_finish.sha $(ECO12_TABLE) eco/metal.tcl eco/scan_relink.py flow/common.tcl)

$(STAMPS)/eco12_finish.sha: $(STAMPS)/eco12_metal.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco12_metal.sha flow/finish.tcl)

$(STAMPS)/eco12_gds.sha: $(STAMPS)/eco12_finish.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco12_finish.sha,$(FLOW_HOME),&& klayout -v)

# Spare table
#
# The table is committed. The check writes it again from the logic and
# release 1.1's database and fails on any difference.
$(ECO12)/spares_picked.txt: $(STAMPS)/eco12_spares.sha | $(ECO)/final.odb
	$(call eco12_run,eco/pick_spares.tcl,pick_spares,BASE_DB=$(CURDIR)/$(ECO)/final.odb \
	    SPARE_LOGIC=$(CURDIR)/$(ECO12_LOGIC) SPARE_TABLE=$(CURDIR)/$@)

.PHONY: check-spare-table
check-spare-table: $(ECO12)/spares_picked.txt
	diff -u $(ECO12_TABLE) $< && echo "spare table: $(ECO12_TABLE) matches its generator"

# The change: spare cells take the new logic, the touched nets are routed
$(ECO12)/5_3_eco.odb: $(STAMPS)/eco12_metal.sha | $(ECO)/final.odb $(ECO)/scan_chains.txt
	$(call eco12_run,eco/metal.tcl,metal,BASE_DB=$(CURDIR)/$(ECO)/final.odb SPARE_TABLE=$(CURDIR)/$(ECO12_TABLE))
	grep -E "^Metal|^Step|^Corner|^Routing" $(ECO12_LOGS)/metal.log
	python3 eco/scan_relink.py $(ECO)/scan_chains.txt $(ECO12_TABLE) --out $(ECO12)/scan_chains.txt

$(ECO12)/metal_report.txt $(ECO12)/scan_chains.txt: $(ECO12)/5_3_eco.odb ;

$(ECO12)/final.odb: $(STAMPS)/eco12_finish.sha | $(ECO12)/5_3_eco.odb
	$(call eco12_run,flow/finish.tcl,6_finish)
	grep -E "^Cells|^Design area|^Corner|^worst slack|^tns" $(ECO12_LOGS)/6_finish.log

$(ECO12)/final.def $(ECO12)/final.v $(ECO12)/final.spef: $(ECO12)/final.odb ;

$(ECO12)/final.gds: $(STAMPS)/eco12_gds.sha | $(ECO12)/final.def
	$(call stream_gds,$(ECO12),$@)

# Patch report, with every net whose wiring differs from release 1.1
$(ECO12)/patch_report.txt: $(ECO12)/metal_report.txt $(ECO12)/final.def eco/rerouted_nets.py
	python3 eco/rerouted_nets.py $< $(ECO)/final.def $(ECO12)/final.def --out $@

# Frozen table of the sign-off configuration, from the patch report
signoff/asana_book_frozen.toml: $(ECO12)/patch_report.txt eco/frozen_list.py
	python3 eco/frozen_list.py $< --release 1.2 --out $@

SIGNOFF_INPUTS += signoff/asana_book_frozen.toml

.PHONY: eco12-metal eco12-finish
eco12-metal: $(ECO12)/5_3_eco.odb
eco12-finish: $(ECO12)/final.odb $(ECO12)/final.gds

# Sign-off reads release 1.2's synthesis and sources
SIGNOFF_INPUTS += $(ECO12)/synth/$(DESIGN).v $(ECO12_SOURCE)/rtl/files.f $(ECO12)/patch_report.txt check-spare-table

# Withdrawn memory shape in release 1.2's synthesis
WITHDRAWN_CHECKED += $(ECO12)/synth/$(DESIGN).v
