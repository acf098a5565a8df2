# Asana-BOOK build of release 2.0, the fast grade
#
# Release 2.0 is the function of release 1.2, cycle for cycle, laid out anew
# to close at 886.2 MHz (1128.4 ps) in release 1.2's slot: same ports, pin
# shapes, pin order, die and core. Its sources are rtl/ and tb/ as committed,
# its flow, constraints and settings are in flow_2_0/, its design description
# is design_2_0.json and its sign-off configuration signoff/asana_book_2_0.toml.
# Everything it builds is under build/r20. No file that release 1.x reads is
# shared with it except the RTL, the locked bench and model, the memory
# models and the check scripts that take their settings from make.

.DEFAULT_GOAL := synth

DESIGN := asana_book
FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(CURDIR)/build/platform/asap7
BUILD20 := build/r20
STAMPS := $(BUILD20)/stamps
FINAL = $(LAYOUT)
FINAL_STAMP := $(STAMPS)/finish.sha
RELEASE_SOURCE := .
DESIGN_DESCRIPTION := design_2_0.json
SIGNOFF_CONFIG := signoff/$(DESIGN)_2_0.toml
SIGNOFF_NAME := $(DESIGN)_2_0
CORES := 4

# The core clock of this release. Every one-period constant of the flow, the
# checks and the benches is this period: the SDCs' clock and set_max_delay
# bounds and the synthesis target in flow_2_0/, the idle-power script's clock,
# and make passes it to the power runs and the four-state bench below.
PERIOD_NS := 1.1284
PERIOD_PS := 1128.4

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so the stages
# behind it rerun on a change of content and never on a touched date.
# $(call stamp,STAMP,FILES,SETTINGS,VERSION COMMANDS)
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && printf '%s\n' '$(subst ','\'',$(3))' $(4); } > $(1).new && \
    if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

# Restricted platform, shared with release 1.x (same script, same kit)
build/stamps/platform.sha: FORCE
	@$(call stamp,$@,scripts/setup_platform.tcl $$(find $(KIT_PLATFORM) \( -type f -o -type l \) | LC_ALL=C sort),$(KIT_PLATFORM))

build/platform/asap7.manifest: build/stamps/platform.sha
	tclsh scripts/setup_platform.tcl

.PHONY: platform
platform: build/platform/asap7.manifest

# Synthesis of rtl/ with flow_2_0/config.mk
RTL_FILES = $(addprefix $(CURDIR)/,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' rtl/files.f 2>/dev/null))
SYNTH_WORK := $(CURDIR)/$(BUILD20)/synth/orfs
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/$(DESIGN)/base
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4
# joins it because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow_2_0/config.mk WORK_HOME=$(SYNTH_WORK) \
    PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CORES) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' \
    'VERILOG_FILES=$(RTL_FILES)'

$(STAMPS)/synth.sha: build/platform/asap7.manifest FORCE
	@$(call stamp,$@,rtl/files.f $(RTL_FILES) flow_2_0/config.mk flow_2_0/asana_book_func.sdc build/platform/asap7.manifest,$(ORFS_SETTINGS),&& yosys -V && openroad -version)

$(BUILD20)/synth/$(DESIGN).v: $(STAMPS)/synth.sha build/platform/asap7.manifest
	rm -rf $(SYNTH_WORK)
	mkdir -p $(BUILD20)/synth
	$(MAKE) -C $(FLOW_HOME) $(ORFS_SETTINGS) synth > $(BUILD20)/synth/synth.log 2>&1 || { tail -40 $(BUILD20)/synth/synth.log; exit 1; }
	cp $(SYNTH_RESULTS)/1_synth.odb $(BUILD20)/synth/$(DESIGN).odb
	cp $(SYNTH_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD20)/synth/$(DESIGN).stat
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@
	grep -E "cells$$|Chip area" $(BUILD20)/synth/$(DESIGN).stat

$(BUILD20)/synth/$(DESIGN).odb: $(BUILD20)/synth/$(DESIGN).v ;

.PHONY: synth
synth: $(BUILD20)/synth/$(DESIGN).v

# Layout stages, to the final database in $(BUILD20)/layout
-include flow_2_0/stages.mk

# Withdrawn memory shape
WITHDRAWN_CHECKED += $(BUILD20)/synth/$(DESIGN).v $(BUILD20)/synth/$(DESIGN).odb

.PHONY: check-withdrawn check-withdrawn-selftest
check-withdrawn: $(WITHDRAWN_CHECKED) build/platform/asap7.manifest
	tclsh scripts/check_withdrawn.tcl $(WITHDRAWN_CHECKED)

# The check must fail on a netlist that instantiates the withdrawn macro and on a missing file.
check-withdrawn-selftest: build/platform/asap7.manifest
	@mkdir -p $(BUILD20)/checks
	@if tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_macro.v > $(BUILD20)/checks/withdrawn_selftest.log 2>&1; then \
	    cat $(BUILD20)/checks/withdrawn_selftest.log; echo "check_withdrawn passed a netlist with the withdrawn macro"; exit 1; fi
	@grep -q "instances of fakeram7_256x256" $(BUILD20)/checks/withdrawn_selftest.log || { cat $(BUILD20)/checks/withdrawn_selftest.log; exit 1; }
	@if tclsh scripts/check_withdrawn.tcl $(BUILD20)/no_such_netlist.v >> $(BUILD20)/checks/withdrawn_selftest.log 2>&1; then \
	    cat $(BUILD20)/checks/withdrawn_selftest.log; echo "check_withdrawn passed a missing file"; exit 1; fi
	@cat $(BUILD20)/checks/withdrawn_selftest.log
	@echo "check_withdrawn fails as it should"

# Sign-off
.PHONY: bench early signoff
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only design,bench --out $(BUILD20)/signoff/bench

EARLY_DATABASE ?= $(BUILD20)/synth/$(DESIGN).v
early: $(EARLY_DATABASE)
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --early $(EARLY_DATABASE) --out $(BUILD20)/signoff/early

# The sign-off command and every project check run, even after a failure, and
# make fails if any of them failed.
SIGNOFF_CORES ?= 12
.PHONY: signoff-run
signoff:
	$(MAKE) -k signoff-run check-withdrawn check-floorplan check-clock-tree check-clock-nets check-clock-nets-selftest \
	    check-clock-tree-selftest checks-final checks-selftest check-four-state views \
	    $(HANDOFF_CHECKS) picture

# The full run writes its figures to runs/signoff.csv under its own name,
# beside release 1.2's rows, and the file is committed.
SIGNOFF_FLAGS ?= --record
signoff-run: $(filter-out check-% views,$(SIGNOFF_INPUTS))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Landing checks
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 12
CI_TARGETS += check-withdrawn-selftest check-withdrawn early

.PHONY: ci ci-signoff release-ci-targets
ci: $(CI_TARGETS) ci-signoff

ci-signoff:
	rm -rf $(BUILD20)/signoff/ci
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only $(CI_CHECKS) --out $(BUILD20)/signoff/ci

release-ci-targets:
	@echo $(CI_TARGETS) ci-signoff
-include flow_2_0/checks.mk

# Four-state simulation of the RTL in CI too; it takes seconds
CI_TARGETS += check-four-state check-four-state-selftest
