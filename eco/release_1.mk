# Asana-BOOK build of releases 1.0, 1.1 and 1.2 (the base grade)
#
# The top Makefile includes this file when RELEASE is 1.2. It was the top
# Makefile up to release 1.2, and its settings are those of that release.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

DESIGN := asana_book
FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(CURDIR)/build/platform/asap7
STAMPS := build/stamps
# Release 1.1 is built as an ECO on release 1.0's database (eco/eco.mk), and
# release 1.2 as a metal-only change on release 1.1's (eco/release_1_2.mk).
# Release 1.2's database is the one that the views, checks and sign-off read.
# rtl/ and tb/ hold release 1.2's sources. Release 1.1's are derived from them
# by reversing eco/release_1_2.patch, and release 1.0's by reversing
# eco/release_1_1.patch as well (eco/eco.mk).
SOURCE_10 := build/release_1_0/source
ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO12 := build/eco12
ECO12_TABLE := eco/release_1_2_spares.txt
ECO12_SOURCE := $(ECO12)/source
ECO12_PATCH := eco/release_1_2.patch
RELEASE_SOURCE := $(ECO12)/source
FINAL := $(ECO12)
FINAL_STAMP := $(STAMPS)/eco12_finish.sha
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CORES := 4

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so the stages
# behind it rerun on a change of content and never on a touched date.
# $(call stamp,STAMP,FILES,SETTINGS,VERSION COMMANDS)
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && printf '%s\n' '$(subst ','\'',$(3))' $(4); } > $(1).new && \
    if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

# Restricted platform
$(STAMPS)/platform.sha: FORCE
	@$(call stamp,$@,scripts/setup_platform.tcl $$(find $(KIT_PLATFORM) \( -type f -o -type l \) | LC_ALL=C sort),$(KIT_PLATFORM))

build/platform/asap7.manifest: $(STAMPS)/platform.sha
	tclsh scripts/setup_platform.tcl

.PHONY: platform
platform: build/platform/asap7.manifest

# Synthesis
# Release 1.0's synthesis reads the sources derived for it.
RTL_FILES = $(addprefix $(CURDIR)/$(SOURCE_10)/,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(SOURCE_10)/rtl/files.f 2>/dev/null))
SYNTH_WORK := $(CURDIR)/build/synth/orfs
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/$(DESIGN)/base
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4
# joins it because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SYNTH_WORK) \
    PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' \
    'VERILOG_FILES=$(RTL_FILES)'

$(STAMPS)/synth.sha: $(SOURCE_10)/rtl/files.f build/platform/asap7.manifest FORCE
	@$(call stamp,$@,$(SOURCE_10)/rtl/files.f $(RTL_FILES) flow/config.mk build/platform/asap7.manifest,$(ORFS_SETTINGS),&& yosys -V && openroad -version)

build/synth/$(DESIGN).v: $(STAMPS)/synth.sha build/platform/asap7.manifest
	rm -rf $(SYNTH_WORK)
	mkdir -p build/synth
	$(MAKE) -C $(FLOW_HOME) $(ORFS_SETTINGS) synth > build/synth/synth.log 2>&1 || { tail -40 build/synth/synth.log; exit 1; }
	cp $(SYNTH_RESULTS)/1_synth.odb build/synth/$(DESIGN).odb
	cp $(SYNTH_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt build/synth/$(DESIGN).stat
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
	grep -E "cells$$|Chip area" build/synth/$(DESIGN).stat

build/synth/$(DESIGN).odb: build/synth/$(DESIGN).v ;

.PHONY: synth
synth: build/synth/$(DESIGN).v

# Layout stages
-include flow/stages.mk
-include eco/eco.mk
-include eco/release_1_2.mk

# Withdrawn memory shape
WITHDRAWN_CHECKED += build/synth/$(DESIGN).v build/synth/$(DESIGN).odb

.PHONY: check-withdrawn check-withdrawn-selftest
check-withdrawn: $(WITHDRAWN_CHECKED) build/platform/asap7.manifest
	tclsh scripts/check_withdrawn.tcl $(WITHDRAWN_CHECKED)

# The check must fail on a netlist that instantiates the withdrawn macro and on a missing file.
check-withdrawn-selftest: build/platform/asap7.manifest
	@mkdir -p build/checks
	@if tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_macro.v > build/checks/withdrawn_selftest.log 2>&1; then \
	    cat build/checks/withdrawn_selftest.log; echo "check_withdrawn passed a netlist with the withdrawn macro"; exit 1; fi
	@grep -q "instances of fakeram7_256x256" build/checks/withdrawn_selftest.log || { cat build/checks/withdrawn_selftest.log; exit 1; }
	@if tclsh scripts/check_withdrawn.tcl build/no_such_netlist.v >> build/checks/withdrawn_selftest.log 2>&1; then \
	    cat build/checks/withdrawn_selftest.log; echo "check_withdrawn passed a missing file"; exit 1; fi
	@cat build/checks/withdrawn_selftest.log
	@echo "check_withdrawn fails as it should"

# Input identity of releases 1.0 to 1.2
# What their builds and sign-off read is compared, byte for byte, with the
# manifest that scripts/release_inputs.py wrote from the commit that released
# 1.2 (tests/cases/release_1_inputs.txt). The self-test changes one flow file
# and then one RTL file in copies of the tree, and the check must fail on each.
RELEASE_INPUTS := tests/cases/release_1_inputs.txt
.PHONY: check-release-inputs check-release-inputs-selftest
check-release-inputs:
	python3 scripts/release_inputs.py check $(RELEASE_INPUTS)

check-release-inputs-selftest:
	@rm -rf build/checks/release_inputs && mkdir -p build/checks/release_inputs
	@set -e; for change in flow/asana_book_func.sdc rtl/pool.sv; do \
	    copy=build/checks/release_inputs/$$(basename $$change); mkdir -p $$copy; \
	    tar -c --exclude=./build --exclude=./.git . | tar -x -C $$copy; \
	    echo "// changed" >> $$copy/$$change; \
	    if (cd $$copy && python3 scripts/release_inputs.py check $(RELEASE_INPUTS)) > $$copy.log 2>&1; then \
	        cat $$copy.log; echo "check-release-inputs passed with $$change changed"; exit 1; fi; \
	    grep -q "lines unmatched" $$copy.log || { cat $$copy.log; exit 1; }; \
	    grep "differs" $$copy.log | head -3; \
	done
	@echo "check-release-inputs fails as it should"

# Release 1.2's die, rows and pins for release 2.0's floorplan and drop-in check
.PHONY: die-def
die-def: $(ECO12)/final.odb
	env DIE_DB=$(CURDIR)/$< DIE_DEF=$(CURDIR)/build/release_1_2_die.def \
	    openroad -exit -no_init scripts/write_die_def.tcl > build/release_1_2_die.log 2>&1 || \
	    { tail -5 build/release_1_2_die.log; exit 1; }
	{ echo "# Generated by scripts/write_die_def.tcl (make RELEASE=1.2 die-def) from release 1.2's final database."; \
	  cat build/release_1_2_die.def; } > flow_2_0/release_1_2_die.def
	grep "^Die" build/release_1_2_die.log

# Sign-off
.PHONY: bench early signoff
bench: eco12-source
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only design,bench --out build/signoff/bench

EARLY_DATABASE ?= build/synth/$(DESIGN).v
early: $(EARLY_DATABASE)
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --early $(EARLY_DATABASE)

# The sign-off command and every project check run, even after a failure, and
# make fails if any of them failed.
SIGNOFF_CORES ?= 12
.PHONY: signoff-run
signoff:
	$(MAKE) -k signoff-run check-withdrawn check-floorplan check-spare-table check-clock-tree \
	    check-clock-tree-selftest checks-final checks-selftest check-four-state views \
	    $(HANDOFF_CHECKS) picture

# The full run writes its figures to runs/signoff.csv, which is committed.
SIGNOFF_FLAGS ?= --record
signoff-run: $(filter-out check-% views,$(SIGNOFF_INPUTS))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# Landing checks
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 12
CI_TARGETS += eco12-source check-release-inputs check-release-inputs-selftest check-withdrawn-selftest \
    check-withdrawn early

.PHONY: ci ci-signoff release-ci-targets
ci: $(CI_TARGETS) ci-signoff

ci-signoff: eco12-source
	rm -rf build/signoff/ci
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only $(CI_CHECKS) --out build/signoff/ci

release-ci-targets:
	@echo $(CI_TARGETS) ci-signoff
-include flow/checks.mk

# Four-state simulation of the RTL in CI too; it takes seconds
CI_TARGETS += check-four-state check-four-state-selftest
