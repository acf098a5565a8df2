# Scan, clock tree, routing, GDS and hand-off views

ROUTE_THREADS := 8
VIEWS := $(BUILD20)/views
CHECK_TIMEOUT := 1800

# Content stamps
$(STAMPS)/scan.sha: $(STAMPS)/place.sha FORCE
	@$(call stamp,$@,$(STAMPS)/place.sha flow_2_0/scan.tcl)

$(STAMPS)/cts.sha: $(STAMPS)/scan.sha FORCE
	@$(call stamp,$@,$(STAMPS)/scan.sha flow_2_0/cts.tcl flow_2_0/clock.tcl flow_2_0/clock_types.tcl)

$(STAMPS)/spares.sha: $(STAMPS)/cts.sha FORCE
	@$(call stamp,$@,$(STAMPS)/cts.sha flow_2_0/spares.tcl)

$(STAMPS)/balance.sha: $(STAMPS)/spares.sha FORCE
	@$(call stamp,$@,$(STAMPS)/spares.sha flow_2_0/route.tcl flow_2_0/clock.tcl)

$(STAMPS)/grt.sha: $(STAMPS)/balance.sha FORCE
	@$(call stamp,$@,$(STAMPS)/balance.sha flow_2_0/route.tcl flow_2_0/clock.tcl)

$(STAMPS)/route.sha: $(STAMPS)/grt.sha FORCE
	@$(call stamp,$@,$(STAMPS)/grt.sha)

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	@$(call stamp,$@,$(STAMPS)/route.sha flow_2_0/eco.tcl flow_2_0/eco_vt.tcl flow_2_0/eco_apply.tcl flow_2_0/clock.tcl flow_2_0/clock_types.tcl)

$(STAMPS)/finish.sha: $(STAMPS)/eco.sha FORCE
	@$(call stamp,$@,$(STAMPS)/eco.sha flow_2_0/finish.tcl)

$(STAMPS)/gds.sha: $(STAMPS)/finish.sha FORCE
	@$(call stamp,$@,$(STAMPS)/finish.sha,$(FLOW_HOME),&& klayout -v)

$(STAMPS)/final_views.sha: $(FINAL_STAMP) FORCE
	@$(call stamp,$@,$(FINAL_STAMP) flow_2_0/views.tcl)

# $(call final_run,SCRIPT,LOG,EXTRA SETTINGS) runs a session on the released database
final_run = mkdir -p $(FINAL)/logs && \
    { time env $(LAYOUT_SETTINGS) RESULTS_DIR=$(CURDIR)/$(FINAL) $(3) $(OPENROAD_RUN) $(1) ; } > $(FINAL)/logs/$(2).log 2>&1 || \
    { tail -30 $(FINAL)/logs/$(2).log; exit 1; }

# Stages
$(LAYOUT)/3_3_scan.odb: $(STAMPS)/scan.sha | $(LAYOUT)/3_place.odb
	$(call layout_run,flow_2_0/scan.tcl,3_3_scan)
	grep -E "^Scan chain|^worst slack|^tns" $(LAYOUT_LOGS)/3_3_scan.log

$(LAYOUT)/3_3_scan.v: $(LAYOUT)/3_3_scan.odb ;

# The spare stage adds its flops to the scan description.
$(LAYOUT)/scan_chains.txt: $(LAYOUT)/4_1_spares.odb ;

$(LAYOUT)/4_cts.odb: $(STAMPS)/cts.sha | $(LAYOUT)/3_3_scan.odb
	$(call layout_run,flow_2_0/cts.tcl,4_cts)
	grep -E "^Step|^  (clk|reg_clk) |^Clock .* pass|^worst slack|^tns|^Design area" $(LAYOUT_LOGS)/4_cts.log

# Routing runs on eight threads.
$(LAYOUT)/5_0_balance.odb $(LAYOUT)/5_1_grt.odb $(LAYOUT)/5_2_route.odb: OPENROAD_RUN = openroad -exit -no_init -threads $(ROUTE_THREADS)

# The tree is balanced again on global-route parasitics, then repaired from
# a fresh global route.
# Spare cells beside the logic of each region, tied and outside the chains.
# They join after the tree, so that the tree builder clusters the sinks as
# without them (before it, one added flop left a register on a branch net and
# 86 ps of skew), and each spare flop hangs on its nearest register's leaf net.
$(LAYOUT)/4_1_spares.odb: $(STAMPS)/spares.sha | $(LAYOUT)/4_cts.odb
	$(call layout_run,flow_2_0/spares.tcl,4_1_spares)
	grep -E "^Spares|^worst slack|^tns" $(LAYOUT_LOGS)/4_1_spares.log

$(LAYOUT)/spare_map.txt: $(LAYOUT)/4_1_spares.odb ;

$(LAYOUT)/5_0_balance.odb: $(STAMPS)/balance.sha | $(LAYOUT)/4_1_spares.odb
	$(call layout_run,flow_2_0/route.tcl,5_0_balance,ROUTE_PART=balance)
	grep -E "^Step|^Clock|^  (clk|reg_clk) " $(LAYOUT_LOGS)/5_0_balance.log

$(LAYOUT)/5_1_grt.odb: $(STAMPS)/grt.sha | $(LAYOUT)/5_0_balance.odb
	$(call layout_run,flow_2_0/route.tcl,5_1_grt,ROUTE_PART=global)
	grep -E "^Step|GRT-0096|^Timing after|^Corner|^  (clk|reg_clk) |^worst slack|^tns|^Design area|^Port hold" $(LAYOUT_LOGS)/5_1_grt.log

$(LAYOUT)/5_2_route.odb: $(STAMPS)/route.sha | $(LAYOUT)/5_1_grt.odb
	$(call layout_run,flow_2_0/route.tcl,5_2_route,ROUTE_PART=detail)
	grep -E "^Entry|^Step|^Routing violations" $(LAYOUT_LOGS)/5_2_route.log

# The ECO repairs the last misses on extracted parasitics without margin,
# first by threshold swaps, which keep placement and wires. If nothing else
# is needed, the swaps are applied to the routed database in a second
# session; after any other repair every signal net is rerouted from a fresh
# global route.
$(LAYOUT)/5_3_eco.odb: OPENROAD_RUN = openroad -exit -no_init -threads $(ROUTE_THREADS)

$(LAYOUT)/5_3_eco.odb: $(STAMPS)/eco.sha | $(LAYOUT)/5_2_route.odb
	$(call layout_run,flow_2_0/eco.tcl,5_3_eco)
	if [ -f $(LAYOUT)/5_3_eco_swaps.txt ]; then $(call layout_run,flow_2_0/eco_apply.tcl,5_3_eco_apply); fi
	grep -E "^Timing|^Corner|^ECO|^Step|^Port hold|^Threshold" $(LAYOUT_LOGS)/5_3_eco.log
	test -f $(LAYOUT)/5_3_eco.odb

$(LAYOUT)/final.odb: $(STAMPS)/finish.sha | $(LAYOUT)/5_3_eco.odb
	$(call layout_run,flow_2_0/finish.tcl,6_finish)
	grep -E "^Cells|^Design area|^Corner|^worst slack|^tns" $(LAYOUT_LOGS)/6_finish.log

$(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final.spef: $(LAYOUT)/final.odb ;

# GDS
#
# The flow's KLayout streaming merges the DEF with the cell GDS through the
# platform copy's layer map. Its technology file names the LEFs relative to
# the DEF's folder, or the vias are lost with only a warning.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(call stream_gds,LAYOUT FOLDER,GDS)
stream_gds = mkdir -p $(1)/klayout $(1)/logs && \
    $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout/asap7.lyt \
	--lef-files $(GDS_LEFS) --reference-dir $(1) && \
    { GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) \
	-rd in_def=$(1)/final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	-rd out_file=$(2) -rd tech_file=$(1)/klayout/asap7.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 || \
	{ tail -30 $(1)/logs/6_gds.log; rm -f $(2); exit 1; }; } && \
    ! grep -E "^\[ERROR\]" $(1)/logs/6_gds.log

$(LAYOUT)/final.gds: $(STAMPS)/gds.sha | $(LAYOUT)/final.def
	$(call stream_gds,$(LAYOUT),$@)

.PHONY: scan cts balance grt route eco finish gds
scan: $(LAYOUT)/3_3_scan.odb
cts: $(LAYOUT)/4_cts.odb
balance: $(LAYOUT)/5_0_balance.odb
grt: $(LAYOUT)/5_1_grt.odb
route: $(LAYOUT)/5_2_route.odb
eco: $(LAYOUT)/5_3_eco.odb
finish: $(LAYOUT)/final.odb $(LAYOUT)/final.gds

# Hand-off views
#
# They are written from the released database, FINAL. Each Liberty view
# comes from a session with its corner alone.
$(VIEWS)/$(DESIGN)_slow.lib: $(STAMPS)/final_views.sha | $(FINAL)/final.odb
	$(call final_run,flow_2_0/views.tcl,views_slow,VIEWS_DIR=$(CURDIR)/$(VIEWS) VIEW_PART=timing VIEW_CORNER=slow VIEW_MODE=func)

$(VIEWS)/$(DESIGN)_fast.lib: $(STAMPS)/final_views.sha | $(FINAL)/final.odb
	$(call final_run,flow_2_0/views.tcl,views_fast,VIEWS_DIR=$(CURDIR)/$(VIEWS) VIEW_PART=timing VIEW_CORNER=fast VIEW_MODE=func)

$(VIEWS)/$(DESIGN)_func.sdc: $(STAMPS)/final_views.sha | $(FINAL)/final.odb
	$(call final_run,flow_2_0/views.tcl,views_func,VIEWS_DIR=$(CURDIR)/$(VIEWS) VIEW_PART=constraints VIEW_CORNER=slow VIEW_MODE=func)

$(VIEWS)/$(DESIGN)_shift.sdc: $(STAMPS)/final_views.sha | $(FINAL)/final.odb
	$(call final_run,flow_2_0/views.tcl,views_shift,VIEWS_DIR=$(CURDIR)/$(VIEWS) VIEW_PART=constraints VIEW_CORNER=slow VIEW_MODE=shift)

$(VIEWS)/$(DESIGN)_slow.spef: $(VIEWS)/$(DESIGN)_slow.lib ;
$(VIEWS)/$(DESIGN)_fast.spef: $(VIEWS)/$(DESIGN)_fast.lib ;
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN)_func.sdc ;

$(VIEWS)/$(DESIGN).gds: $(FINAL)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

VIEW_FILES := $(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,func shift,$(VIEWS)/$(DESIGN)_$(mode).sdc) \
    $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).gds

.PHONY: views
views: $(VIEW_FILES)

# Clock tree check
#
# One session for each corner and mode, each bounded in time. A session
# that fails, hangs or prints no result row fails the check. The typical
# corner is checked with the other two, as the integration notes report it.
CLOCK_CHECK_DB ?= $(FINAL)/final.odb
CLOCK_CHECK_LOGS ?= $(FINAL)/logs
CLOCK_CHECK_SETTINGS ?=

.PHONY: check-clock-tree check-clock-tree-selftest
check-clock-tree: $(CLOCK_CHECK_DB)
	@mkdir -p $(CLOCK_CHECK_LOGS)
	@failed=0; for corner in slow typ fast; do for mode in func shift; do \
	    log=$(CLOCK_CHECK_LOGS)/check_clock_tree_$${corner}_$${mode}.log; \
	    env $(LAYOUT_SETTINGS) RESULTS_DIR=$(abspath $(CLOCK_CHECK_LOGS)) CHECK_DB=$(abspath $(CLOCK_CHECK_DB)) \
	        CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	        $(CLOCK_CHECK_SETTINGS) timeout $(CHECK_TIMEOUT) $(OPENROAD_RUN) flow_2_0/check_clock_tree.tcl > $$log 2>&1 \
	        || failed=1; \
	    grep -q "^Clock tree check: pass" $$log || failed=1; \
	    grep -E "^(clk|reg_clk) |^FAIL|^Clock-path slew|^Clock tree check" $$log \
	        || { tail -5 $$log; failed=1; }; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "Clock tree check failed"; exit 1; fi; \
	echo "Clock tree check passed"

# The check must fail when the limits are cut to 1 ps. Its sessions write
# to a folder of their own, so the check's logs stay those of the check.
CLOCK_SELFTEST_LOGS := $(FINAL)/selftest/clock_tree

check-clock-tree-selftest: $(CLOCK_CHECK_DB)
	@mkdir -p $(CLOCK_SELFTEST_LOGS)
	@if $(MAKE) --no-print-directory check-clock-tree CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) \
	    CLOCK_CHECK_LOGS=$(CLOCK_SELFTEST_LOGS) \
	    CLOCK_CHECK_SETTINGS="SKEW_LIMIT=1 INSERTION_LIMIT=1 CLOCK_SLEW_LIMIT=1" \
	    > $(CLOCK_SELFTEST_LOGS)/check_clock_tree_selftest.log 2>&1; then \
	    cat $(CLOCK_SELFTEST_LOGS)/check_clock_tree_selftest.log; echo "check_clock_tree passed limits of 1 ps"; exit 1; fi
	@grep -q "^FAIL clk insertion" $(CLOCK_SELFTEST_LOGS)/check_clock_tree_selftest.log && \
	    grep -q "^FAIL clk register skew" $(CLOCK_SELFTEST_LOGS)/check_clock_tree_selftest.log && \
	    grep -q "over the clock-path slew limit" $(CLOCK_SELFTEST_LOGS)/check_clock_tree_selftest.log || \
	    { cat $(CLOCK_SELFTEST_LOGS)/check_clock_tree_selftest.log; echo "check_clock_tree failed for another reason"; exit 1; }
	@grep -E "^FAIL" $(CLOCK_SELFTEST_LOGS)/check_clock_tree_selftest.log | head -6
	@echo "check_clock_tree fails as it should"

# Slew at the clock pins of registers and macros at TT, a report for the run
# records, with the pins named in REPORT_PINS
REPORT_PINS ?= u_publisher.p5_lost$$_DFF_P_/CLK
CLOCK_SLEW_REPORT := $(FINAL)/reports/clock_pin_slew.log

.PHONY: report-clock-pin-slew
report-clock-pin-slew: $(CLOCK_CHECK_DB)
	@mkdir -p $(dir $(CLOCK_SLEW_REPORT))
	@env $(LAYOUT_SETTINGS) RESULTS_DIR=$(abspath $(dir $(CLOCK_SLEW_REPORT))) CHECK_DB=$(abspath $(CLOCK_CHECK_DB)) \
	    'REPORT_PINS=$(REPORT_PINS)' timeout $(CHECK_TIMEOUT) $(OPENROAD_RUN) flow_2_0/clock_pin_slew.tcl \
	    > $(CLOCK_SLEW_REPORT) 2>&1 || { tail -5 $(CLOCK_SLEW_REPORT); exit 1; }
	@grep -E "^Clock-pin slew|^worst|^named" $(CLOCK_SLEW_REPORT)

# Withdrawn memory shape in the final layout
.PHONY: check-withdrawn-final
check-withdrawn-final: $(FINAL)/final.odb $(FINAL)/final.v build/platform/asap7.manifest
	tclsh scripts/check_withdrawn.tcl $(FINAL)/final.odb $(FINAL)/final.v

# Sign-off inputs
SIGNOFF_INPUTS += $(FINAL)/final.odb $(FINAL)/final.gds $(FINAL)/scan_chains.txt \
    check-withdrawn-final check-clock-tree views
-include flow_2_0/handoff.mk

# Clock net types
# Every net of the clock network must be USE CLOCK from the stage that makes
# it on, and no other net may be. The check runs on each stage database from
# the clock tree on; the self-test turns one clock net of the final database
# to USE SIGNAL in a copy, and the check must fail on it and on a missing file.
CLOCK_NET_STAGES := 4_cts 4_1_spares 5_0_balance 5_1_grt 5_2_route 5_3_eco final
CLOCK_NET_WORK := $(BUILD20)/checks/clock_nets

.PHONY: check-clock-nets check-clock-nets-selftest
check-clock-nets: $(FINAL)/final.odb
	@mkdir -p $(CLOCK_NET_WORK)
	@set -e; for stage in $(CLOCK_NET_STAGES); do \
	    env CHECK_DB=$(CURDIR)/$(LAYOUT)/$$stage.odb timeout $(CHECK_TIMEOUT) openroad -exit -no_init \
	        flow_2_0/check_clock_nets.tcl > $(CLOCK_NET_WORK)/$$stage.log 2>&1 || \
	        { grep -E "^FAIL|Error" $(CLOCK_NET_WORK)/$$stage.log | head; echo "check-clock-nets failed on $$stage"; exit 1; }; \
	    echo "$$stage: $$(grep '^Clock nets:' $(CLOCK_NET_WORK)/$$stage.log)"; \
	done

check-clock-nets-selftest: $(FINAL)/final.odb
	@mkdir -p $(CLOCK_NET_WORK)/selftest
	@net=$$(grep -m1 '^clock net .* CLOCK$$' $(CLOCK_NET_WORK)/final.log | awk '{print $$3}'); \
	    test -n "$$net" || { echo "no clock net found in $(CLOCK_NET_WORK)/final.log"; exit 1; }; \
	    printf '%s\n' 'read_db $$env(SOURCE_DB)' '[[ord::get_db_block] findNet $$env(BAD_NET)] setSigType SIGNAL' \
	        'write_db $$env(BAD_DB)' > $(CLOCK_NET_WORK)/selftest/retype.tcl; \
	    env SOURCE_DB=$(CURDIR)/$(FINAL)/final.odb BAD_NET=$$net BAD_DB=$(CURDIR)/$(CLOCK_NET_WORK)/selftest/signal.odb \
	        openroad -exit -no_init $(CLOCK_NET_WORK)/selftest/retype.tcl > $(CLOCK_NET_WORK)/selftest/retype.log 2>&1; \
	    if env CHECK_DB=$(CURDIR)/$(CLOCK_NET_WORK)/selftest/signal.odb openroad -exit -no_init flow_2_0/check_clock_nets.tcl \
	        > $(CLOCK_NET_WORK)/selftest/signal.log 2>&1; then echo "check_clock_nets passed $$net as USE SIGNAL"; exit 1; fi; \
	    grep -Fx "FAIL $$net is on the clock network but USE SIGNAL" $(CLOCK_NET_WORK)/selftest/signal.log
	@if env CHECK_DB=$(CURDIR)/$(CLOCK_NET_WORK)/selftest/missing.odb openroad -exit -no_init flow_2_0/check_clock_nets.tcl \
	    > $(CLOCK_NET_WORK)/selftest/missing.log 2>&1; then echo "check_clock_nets passed a missing database"; exit 1; fi
	@echo "check_clock_nets fails as it should"
