# Project checks beyond the sign-off command

CHECKS := $(BUILD20)/checks
CHECK_RUN := openroad -exit -no_init -threads $(CORES)
CELL_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(wildcard models/*.sv)
ICARUS_CELLS := $(CHECKS)/cells/icarus_cells.v
VERILATOR_CELLS := $(CHECKS)/cells/verilator_cells.v

# The newest database of the flow. Wildcards are read when make starts, so
# after a rebuild the checks run in a new make, or with CHECK_DATABASE set.
FLOW_DATABASES := final.odb 5_2_route.odb 5_1_grt.odb 4_1_spares.odb 4_cts.odb 3_3_scan.odb 3_place.odb 3_2_place_dp.odb
CHECK_DATABASE ?= $(firstword $(wildcard $(FINAL)/final.odb $(addprefix $(LAYOUT)/,$(FLOW_DATABASES))) $(BUILD20)/synth/$(DESIGN).odb)

# $(call check_log,LOG) shows the tail of a failed tool run
check_log = > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# Databases are read, never rebuilt, by the checks. A database is named in a
# content stamp and never as a prerequisite, so that a check cannot start a
# flow stage, and a missing database fails the stamp.
# $(call database_stamp,STAMP,DATABASE)
database_stamp = $(call stamp,$(1),$(2),$(2))

# Cell models
# Icarus runs the kit's models, renamed from RVT to each flavour in use.
$(ICARUS_CELLS): build/platform/asap7.manifest
	mkdir -p $(@D)
	for flavour in L SL; do \
	    for file in $(CELL_VERILOG)/asap7sc7p5t_*_RVT_*.v $(CELL_VERILOG)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; \
	    done; \
	done > $@

# Verilator evaluates the kit's flop primitives as level-sensitive tables, so
# a flop can take its neighbour's new value at the same edge. The sequential
# cells are rebuilt from Liberty by Yosys instead, and the clock gates, which
# Yosys leaves out, get a latch model.
define clock_gate_model
module CELL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
endef
export clock_gate_model

$(VERILATOR_CELLS): build/platform/asap7.manifest
	mkdir -p $(@D)
	for flavour in L SL; do \
	    for file in $(CELL_VERILOG)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v $(CELL_VERILOG)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; \
	    done; \
	done > $@.combinational
	yosys -q -p "read_liberty -ignore_miss_func $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*LVT_TT_nldm_*.lib); \
	    write_verilog -noattr $@.sequential"
	grep -q "^module SDFHx1_ASAP7_75t_SL" $@.sequential
	for gate in $$(grep -o "^module ICG[A-Za-z0-9]*_ASAP7_75t_R" $(CELL_VERILOG)/asap7sc7p5t_SEQ_RVT_*.v | cut -d' ' -f2); do \
	    for flavour in L SL; do \
	        printf '%s\n' "$$clock_gate_model" | sed "s/CELL/$${gate%_R}_$$flavour/"; \
	    done; \
	done > $@.gates
	cat $@.combinational $@.sequential $@.gates > $@

# Scan shift
# The netlist comes from the database. Where the flow has not stitched the
# chains yet, the script stitches test chains of its own, and the flow's chain
# description is then not compared.
SCAN_DATABASE ?= $(CHECK_DATABASE)
SCAN_DESCRIPTION ?= $(dir $(SCAN_DATABASE))scan_chains.txt
SCAN_WORK := $(CHECKS)/scan
SCAN_SIM = python3 scripts/scan_shift_sim.py

$(SCAN_WORK)/database.sha: FORCE
	@$(call database_stamp,$@,$(SCAN_DATABASE))

$(SCAN_WORK)/netlist.v: $(SCAN_WORK)/database.sha scripts/scan_shift_sim.tcl
	mkdir -p $(@D)
	env SCAN_DATABASE=$(CURDIR)/$(SCAN_DATABASE) SCAN_NETLIST=$(CURDIR)/$@ $(CHECK_RUN) scripts/scan_shift_sim.tcl \
	    $(call check_log,$(@D)/netlist.log)
	grep -E "^(Chains|Test chain|Warning: [0-9]+ nets)" $(@D)/netlist.log

.PHONY: check-scan check-scan-selftest
check-scan: $(SCAN_WORK)/netlist.v $(ICARUS_CELLS)
	@echo "Scan netlist from $(SCAN_DATABASE)"
	@if grep -q "^Chains: stitched" $(SCAN_WORK)/netlist.log; then \
	    description="--description $(SCAN_DESCRIPTION)"; \
	else \
	    echo "Test chains, no chain description to compare"; \
	fi; \
	$(SCAN_SIM) trace $< --cells $(ICARUS_CELLS) $(MACRO_MODELS) $$description --out $(SCAN_WORK)/chains.txt
	$(SCAN_SIM) simulate $< --chains $(SCAN_WORK)/chains.txt --bench tb/scan_shift_tb.sv \
	    --models $(MACRO_MODELS) --cells $(ICARUS_CELLS) --work $(SCAN_WORK)/simulation

# The check must fail on a copy of the netlist in which one scan input of
# chain 3 skips a register, simulated against the intact chain lengths. The
# flow's chain description, where there is one, names the spare flops that
# stand outside the chains.
SCAN_DESCRIPTION_ARGUMENT = $(if $(shell grep -s "^Chains: stitched" $(SCAN_WORK)/netlist.log),--description $(SCAN_DESCRIPTION))
check-scan-selftest: $(SCAN_WORK)/netlist.v $(ICARUS_CELLS)
	mkdir -p $(SCAN_WORK)/selftest
	$(SCAN_SIM) trace $< --cells $(ICARUS_CELLS) $(MACRO_MODELS) $(SCAN_DESCRIPTION_ARGUMENT) \
	    --out $(SCAN_WORK)/selftest/chains.txt > /dev/null
	$(SCAN_SIM) rewire $< --cells $(ICARUS_CELLS) $(MACRO_MODELS) $(SCAN_DESCRIPTION_ARGUMENT) \
	    --chain 3 --out $(SCAN_WORK)/selftest/broken.v
	@if $(SCAN_SIM) simulate $(SCAN_WORK)/selftest/broken.v --chains $(SCAN_WORK)/selftest/chains.txt \
	    --bench tb/scan_shift_tb.sv --models $(MACRO_MODELS) --cells $(ICARUS_CELLS) \
	    --work $(SCAN_WORK)/selftest/simulation > $(SCAN_WORK)/selftest/simulate.log 2>&1; then \
	    cat $(SCAN_WORK)/selftest/simulate.log; echo "scan_shift_sim passed a broken chain"; exit 1; fi
	@grep -q "^MISMATCH chain 3 " $(SCAN_WORK)/selftest/simulate.log || \
	    { cat $(SCAN_WORK)/selftest/simulate.log; echo "scan_shift_sim failed for another reason"; exit 1; }
	@if $(SCAN_SIM) trace $(SCAN_WORK)/selftest/broken.v --cells $(ICARUS_CELLS) $(MACRO_MODELS) \
	    $(SCAN_DESCRIPTION_ARGUMENT) \
	    --out $(SCAN_WORK)/selftest/broken_chains.txt > $(SCAN_WORK)/selftest/trace.log 2>&1; then \
	    cat $(SCAN_WORK)/selftest/trace.log; echo "the chain trace passed a broken chain"; exit 1; fi
	@grep -q "are on no chain" $(SCAN_WORK)/selftest/trace.log || \
	    { cat $(SCAN_WORK)/selftest/trace.log; echo "the chain trace failed for another reason"; exit 1; }
	@grep -E "^(MISMATCH|FIGURE scan_mismatches|SCAN)" $(SCAN_WORK)/selftest/simulate.log
	@grep -E "^ERROR" $(SCAN_WORK)/selftest/trace.log
	@# A description whose spare flops include a register of chain 0 must fail
	@if grep -q "^spare " $(SCAN_DESCRIPTION) 2>/dev/null; then \
	    { cat $(SCAN_DESCRIPTION); awk '$$1 == "0" && $$2 == "0" {print "spare " $$3}' $(SCAN_DESCRIPTION); } \
	        > $(SCAN_WORK)/selftest/spare_description.txt; \
	    if $(SCAN_SIM) trace $< --cells $(ICARUS_CELLS) $(MACRO_MODELS) \
	        --description $(SCAN_WORK)/selftest/spare_description.txt \
	        --out $(SCAN_WORK)/selftest/spare_chains.txt > $(SCAN_WORK)/selftest/spare_trace.log 2>&1; then \
	        cat $(SCAN_WORK)/selftest/spare_trace.log; echo "the chain trace passed a chained spare flop"; exit 1; fi; \
	    grep -q "^ERROR spare flop .* is on a chain" $(SCAN_WORK)/selftest/spare_trace.log || \
	        { cat $(SCAN_WORK)/selftest/spare_trace.log; echo "the spare test failed for another reason"; exit 1; }; \
	    grep -E "^ERROR spare" $(SCAN_WORK)/selftest/spare_trace.log; \
	else \
	    echo "no spare flops in $(SCAN_DESCRIPTION): the spare flop test does not apply"; \
	fi
	@echo "scan_shift_sim fails as it should"

# Four-state simulation
FOUR_STATE_WORK := $(CHECKS)/four_state
FOUR_STATE_BENCH := $(FOUR_STATE_WORK)/four_state_tb.sv
FOUR_STATE_SIM = python3 scripts/four_state_sim.py --design $(DESIGN_DESCRIPTION) --bench $(FOUR_STATE_BENCH) \
    --models $(MACRO_MODELS) --cells $(ICARUS_CELLS)

# The bench clocks the core at release 1.2's period; release 2.0's copy takes its own.
$(FOUR_STATE_BENCH): tb/four_state_tb.sv
	mkdir -p $(dir $@)
	sed 's/CORE_PERIOD_NS = 1\.2412;/CORE_PERIOD_NS = $(PERIOD_NS);/' $< > $@
	grep -q "CORE_PERIOD_NS = $(PERIOD_NS);" $@ || { rm -f $@; echo "no core period set in $@"; exit 1; }

.PHONY: check-four-state check-four-state-selftest
check-four-state: $(ICARUS_CELLS) $(FOUR_STATE_BENCH)
	$(FOUR_STATE_SIM) --work $(FOUR_STATE_WORK)

# The check must fail on a copy of the ingress control whose in-flight count
# has no reset.
check-four-state-selftest: $(ICARUS_CELLS) $(FOUR_STATE_BENCH)
	mkdir -p $(FOUR_STATE_WORK)/selftest
	sed "s/in_flight <= 3'd0;/in_flight <= in_flight;/" rtl/ingress_control.sv > $(FOUR_STATE_WORK)/selftest/ingress_control.sv
	@if cmp -s rtl/ingress_control.sv $(FOUR_STATE_WORK)/selftest/ingress_control.sv; then \
	    echo "no reset of the in-flight count found to remove"; exit 1; fi
	@if $(FOUR_STATE_SIM) --work $(FOUR_STATE_WORK)/selftest \
	    --replace rtl/ingress_control.sv=$(FOUR_STATE_WORK)/selftest/ingress_control.sv \
	    > $(FOUR_STATE_WORK)/selftest/run.log 2>&1; then \
	    cat $(FOUR_STATE_WORK)/selftest/run.log; echo "four_state_sim passed an unreset in-flight count"; exit 1; fi
	@grep -q "^UNKNOWN upd_ready" $(FOUR_STATE_WORK)/selftest/run.log || \
	    { cat $(FOUR_STATE_WORK)/selftest/run.log; echo "four_state_sim failed for another reason"; exit 1; }
	@head -4 $(FOUR_STATE_WORK)/selftest/run.log
	@tail -2 $(FOUR_STATE_WORK)/selftest/run.log
	@echo "four_state_sim fails as it should"

# Idle power
# The workload run of the testbench is repeated on the netlist, once whole for
# its window figures and once for each window, whose activity is dumped.
POWER_DATABASE ?= $(CHECK_DATABASE)
POWER_WORK := $(CHECKS)/power
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_DESCRIPTION)"))["bench"]["files"]))')
POWER_SETTINGS = POWER_DATABASE=$(CURDIR)/$(POWER_DATABASE) PLATFORM_DIR=$(PLATFORM_DIR) POWER_LIMIT=0.15 \
    POWER_SCOPE=asana_book_tb/dut

define activity_window
module activity_window;
  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($$value$$plusargs("vcd=%s", file) && $$value$$plusargs("from_ns=%f", from_ns) &&
        $$value$$plusargs("to_ns=%f", to_ns)) begin
      #(from_ns);
      $$dumpfile(file);
      $$dumpvars(0, asana_book_tb.dut);
      #(to_ns - from_ns);
      $$dumpflush;
      $$finish;
    end
  end
endmodule

bind asana_book_tb activity_window window ();
endef
export activity_window

$(POWER_WORK)/database.sha: FORCE
	@$(call database_stamp,$@,$(POWER_DATABASE))

$(POWER_WORK)/netlist.v: $(POWER_WORK)/database.sha flow_2_0/check_power_idle.tcl
	mkdir -p $(@D)
	env $(POWER_SETTINGS) POWER_NETLIST=$(CURDIR)/$@ $(CHECK_RUN) flow_2_0/check_power_idle.tcl \
	    $(call check_log,$(@D)/netlist.log)

$(POWER_WORK)/activity_window.sv:
	mkdir -p $(@D)
	printf '%s\n' "$$activity_window" > $@

# Verilator's gate optimization is turned off, because with tracing on it
# stops on the testbench with an internal error (V3Localize). The activity
# matches that of a build without any optimization.
$(POWER_WORK)/model/workload: $(POWER_WORK)/netlist.v $(POWER_WORK)/activity_window.sv $(VERILATOR_CELLS) \
    $(POWER_BENCH) $(MACRO_MODELS)
	rm -rf $(@D)
	verilator --binary --timing --trace --trace-underscore -fno-gate -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps -j $(CORES) --top-module asana_book_tb -Mdir $(@D) -o workload \
	    $(POWER_BENCH) $(POWER_WORK)/netlist.v $(MACRO_MODELS) $(VERILATOR_CELLS) $(POWER_WORK)/activity_window.sv \
	    $(call check_log,$(POWER_WORK)/model.log)

$(POWER_WORK)/activity.done: $(POWER_WORK)/model/workload
	$< +test=workload +period_ns=$(PERIOD_NS) $(call check_log,$(POWER_WORK)/workload.log)
	@grep -q "^BENCH PASS" $(POWER_WORK)/workload.log || \
	    { tail -30 $(POWER_WORK)/workload.log; echo "the workload run fails on the netlist"; exit 1; }
	grep "^FIGURE" $(POWER_WORK)/workload.log
	@figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name {print $$3}' $(POWER_WORK)/workload.log; }; \
	for window in load idle; do \
	    from=$$(figure $${window}_start_ns); \
	    to=$$(figure $${window}_end_ns); \
	    if [ -z "$$from" ] || [ -z "$$to" ]; then echo "no $$window window in the workload run"; exit 1; fi; \
	    echo "Window $$window from $$from ns to $$to ns"; \
	    $< +test=workload +period_ns=$(PERIOD_NS) +vcd=$(POWER_WORK)/$$window.vcd +from_ns=$$from +to_ns=$$to \
	        > $(POWER_WORK)/$$window.log 2>&1 || { tail -30 $(POWER_WORK)/$$window.log; exit 1; }; \
	done
	touch $@

.PHONY: check-power-idle check-power-idle-selftest
check-power-idle: $(POWER_WORK)/activity.done
	env $(POWER_SETTINGS) POWER_LOAD_VCD=$(POWER_WORK)/load.vcd POWER_IDLE_VCD=$(POWER_WORK)/idle.vcd \
	    $(CHECK_RUN) flow_2_0/check_power_idle.tcl $(call check_log,$(POWER_WORK)/report.log)
	grep -E "^(Parasitics|Database|Group|sequential|combinational|clock|pad|cells|macro|FIGURE|PASS)" \
	    $(POWER_WORK)/report.log

# The check must fail with the windows swapped and with an activity file missing.
check-power-idle-selftest: $(POWER_WORK)/activity.done
	@if env $(POWER_SETTINGS) POWER_LOAD_VCD=$(POWER_WORK)/idle.vcd POWER_IDLE_VCD=$(POWER_WORK)/load.vcd \
	    $(CHECK_RUN) flow_2_0/check_power_idle.tcl > $(POWER_WORK)/selftest.log 2>&1; then \
	    cat $(POWER_WORK)/selftest.log; echo "check_power_idle passed swapped windows"; exit 1; fi
	@grep "^FAIL idle standard-cell power" $(POWER_WORK)/selftest.log || \
	    { tail -20 $(POWER_WORK)/selftest.log; echo "check_power_idle failed for another reason"; exit 1; }
	@if env $(POWER_SETTINGS) POWER_LOAD_VCD=$(POWER_WORK)/load.vcd POWER_IDLE_VCD=$(POWER_WORK)/missing.vcd \
	    $(CHECK_RUN) flow_2_0/check_power_idle.tcl > $(POWER_WORK)/selftest_missing.log 2>&1; then \
	    cat $(POWER_WORK)/selftest_missing.log; echo "check_power_idle passed a missing activity file"; exit 1; fi
	@grep "^FAIL no activity file" $(POWER_WORK)/selftest_missing.log
	@echo "check_power_idle fails as it should"

# Clock gating
GATING_DATABASE ?= $(CHECK_DATABASE)
GATING_WORK := $(CHECKS)/gating

.PHONY: check-gating check-gating-selftest
check-gating:
	mkdir -p $(GATING_WORK)
	test -f $(GATING_DATABASE)
	env GATING_DATABASE=$(CURDIR)/$(GATING_DATABASE) GATING_LIMIT=0.90 $(CHECK_RUN) scripts/check_gating.tcl \
	    $(call check_log,$(GATING_WORK)/check.log)
	sed -n '/^Database/,$$p' $(GATING_WORK)/check.log

# The check must fail on a copy whose clock gates are bypassed and where one
# flop takes its clock through a NAND gate.
define ungated_copy
read_db $(CURDIR)/$(GATING_DATABASE)
set block [ord::get_db_block]
set flop ""
foreach inst [$$block getInsts] {
  set master [$$inst getMaster]
  if {[string match ICG* [$$master getName]]} {
    set root [[$$inst findITerm CLK] getNet]
    set gated [[$$inst findITerm GCLK] getNet]
    if {$$gated eq "NULL"} {
      continue
    }
    foreach iterm [$$gated getITerms] {
      if {[$$iterm isInputSignal]} {
        $$iterm disconnect
        $$iterm connect $$root
      }
    }
  } elseif {$$flop eq "" && [$$master getType] eq "CORE" && [$$master isSequential]} {
    set flop $$inst
  }
}
set nand [odb::dbInst_create $$block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L] selftest_nand]
set clock [[$$flop findITerm CLK] getNet]
[$$nand findITerm A] connect $$clock
[$$nand findITerm B] connect $$clock
set nand_net [odb::dbNet_create $$block selftest_nand_out]
[$$nand findITerm Y] connect $$nand_net
[$$flop findITerm CLK] disconnect
[$$flop findITerm CLK] connect $$nand_net
write_db $(CURDIR)/$(GATING_WORK)/selftest/ungated.odb
endef
export ungated_copy

check-gating-selftest:
	mkdir -p $(GATING_WORK)/selftest
	test -f $(GATING_DATABASE)
	printf '%s\n' "$$ungated_copy" > $(GATING_WORK)/selftest/ungated.tcl
	$(CHECK_RUN) $(GATING_WORK)/selftest/ungated.tcl $(call check_log,$(GATING_WORK)/selftest/ungated.log)
	@if env GATING_DATABASE=$(CURDIR)/$(GATING_WORK)/selftest/ungated.odb GATING_LIMIT=0.90 $(CHECK_RUN) \
	    scripts/check_gating.tcl > $(GATING_WORK)/selftest/check.log 2>&1; then \
	    cat $(GATING_WORK)/selftest/check.log; echo "check_gating passed bypassed clock gates"; exit 1; fi
	@grep -q "does not trace to a port" $(GATING_WORK)/selftest/check.log && \
	    grep -q "of flops behind a clock gate, under" $(GATING_WORK)/selftest/check.log || \
	    { cat $(GATING_WORK)/selftest/check.log; echo "check_gating failed for another reason"; exit 1; }
	@sed -n '/^Database/,$$p' $(GATING_WORK)/selftest/check.log
	@echo "check_gating fails as it should"

# Threshold voltage mix
VT_DATABASE ?= $(CHECK_DATABASE)
VT_WORK := $(CHECKS)/vt

.PHONY: check-vt check-vt-selftest
check-vt:
	mkdir -p $(VT_WORK)
	test -f $(VT_DATABASE)
	env VT_DATABASE=$(CURDIR)/$(VT_DATABASE) VT_LIMIT=0.25 $(CHECK_RUN) scripts/check_vt.tcl $(call check_log,$(VT_WORK)/check.log)
	sed -n '/^Database/,$$p' $(VT_WORK)/check.log

# The check must fail on a copy with every LVT cell that has an SLVT twin
# swapped to it. The copy clears dont_touch, which the spare gates carry.
define slvt_copy
read_db $(CURDIR)/$(VT_DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$$inst getMaster] getName]
  if {[regsub {_L$$} $$name _SL twin_name]} {
    set twin [[ord::get_db] findMaster $$twin_name]
    if {$$twin ne "NULL"} {
      $$inst setDoNotTouch 0
      $$inst swapMaster $$twin
    }
  }
}
write_db $(CURDIR)/$(VT_WORK)/selftest/slvt.odb
endef
export slvt_copy

check-vt-selftest:
	mkdir -p $(VT_WORK)/selftest
	test -f $(VT_DATABASE)
	printf '%s\n' "$$slvt_copy" > $(VT_WORK)/selftest/slvt.tcl
	$(CHECK_RUN) $(VT_WORK)/selftest/slvt.tcl $(call check_log,$(VT_WORK)/selftest/slvt.log)
	@if env VT_DATABASE=$(CURDIR)/$(VT_WORK)/selftest/slvt.odb VT_LIMIT=0.25 $(CHECK_RUN) scripts/check_vt.tcl \
	    > $(VT_WORK)/selftest/check.log 2>&1; then \
	    cat $(VT_WORK)/selftest/check.log; echo "check_vt passed an all-SLVT copy"; exit 1; fi
	@grep -q "^FAIL SLVT share" $(VT_WORK)/selftest/check.log || \
	    { cat $(VT_WORK)/selftest/check.log; echo "check_vt failed for another reason"; exit 1; }
	@sed -n '/^Database/,$$p' $(VT_WORK)/selftest/check.log
	@echo "check_vt fails as it should"

# All project checks
.PHONY: checks checks-selftest
checks: check-scan check-four-state check-power-idle check-gating check-vt
checks-selftest: check-scan-selftest check-four-state-selftest check-power-idle-selftest check-gating-selftest \
    check-vt-selftest

# The checks on the final database, in a make of their own so that the
# database is found after the flow has written it
.PHONY: checks-final
checks-final:
	$(MAKE) --no-print-directory checks CHECK_DATABASE=$(FINAL)/final.odb
