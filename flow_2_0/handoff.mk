# Hand-off view checks and the layout picture

HANDOFF_TIMEOUT := 1800
HANDOFF_WORK := $(BUILD20)/handoff/checks
comma := ,

# Netlist with supply pins, written in the session of the abstract
$(VIEWS)/$(DESIGN).pwr.v: $(VIEWS)/$(DESIGN)_func.sdc ;

# The constraint sessions time the clock tree on the slow parasitics.
$(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/$(DESIGN)_slow.spef

VIEW_FILES += $(VIEWS)/$(DESIGN).pwr.v
views: $(VIEWS)/$(DESIGN).pwr.v

# Views checked
#
# The hand-off folder is built before it is checked. A folder named in
# HANDOFF_VIEWS is read as it stands, so that a check never starts the flow.
HANDOFF_VIEWS ?= $(VIEWS)
HANDOFF_FILES = $(patsubst $(VIEWS)/%,$(HANDOFF_VIEWS)/%,$(VIEW_FILES))

# $(call view_check,FOLDER,LOG)
view_check = env $(LAYOUT_SETTINGS) CHECK_VIEWS=$(abspath $(1)) \
    timeout $(HANDOFF_TIMEOUT) $(OPENROAD_RUN) scripts/check_views.tcl > $(2) 2>&1

.PHONY: check-views check-views-selftest
check-views: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_WORK)
	@$(call view_check,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/check_views.log); status=$$?; \
	grep -E "^(Views|Netlist|Abstract|Constraints|Model|FAIL|View check)" $(HANDOFF_WORK)/check_views.log; \
	if [ $$status -ne 0 ] || ! grep -q "^View check: pass" $(HANDOFF_WORK)/check_views.log; then \
	    tail -5 $(HANDOFF_WORK)/check_views.log; echo "View check failed"; exit 1; fi

# The check must fail on copies of the views with one fault each: an
# abstract without obstructions, an SDC that sources a file, scan enable
# high in functional mode, a timing model without the update valid port,
# and a missing timing model. A copy links to the checked views except for
# its faulty file.
VIEW_SELFTEST := $(HANDOFF_WORK)/selftest

# $(call view_case,CASE)
view_case = rm -rf $(VIEW_SELFTEST)/$(1) && mkdir -p $(VIEW_SELFTEST)/$(1) && \
    for file in $(notdir $(HANDOFF_FILES)); do ln -s $(abspath $(HANDOFF_VIEWS))/$$file $(VIEW_SELFTEST)/$(1)/$$file; done

# $(call view_fault,CASE,FILE,COMMAND) writes FILE of the case through COMMAND
view_fault = rm $(VIEW_SELFTEST)/$(1)/$(2) && $(3) < $(HANDOFF_VIEWS)/$(2) > $(VIEW_SELFTEST)/$(1)/$(2) && \
    ! cmp -s $(HANDOFF_VIEWS)/$(2) $(VIEW_SELFTEST)/$(1)/$(2)

# $(call view_case_fails,CASE,EXPECTED LINE)
view_case_fails = if $(call view_check,$(VIEW_SELFTEST)/$(1),$(VIEW_SELFTEST)/$(1).log); then \
    cat $(VIEW_SELFTEST)/$(1).log; echo "check_views passed the case $(1)"; exit 1; fi; \
    grep -E "$(2)" $(VIEW_SELFTEST)/$(1).log || \
    { tail -20 $(VIEW_SELFTEST)/$(1).log; echo "check_views failed the case $(1) for another reason"; exit 1; }

check-views-selftest: $(HANDOFF_FILES)
	$(call view_case,no_obstructions)
	$(call view_fault,no_obstructions,$(DESIGN).lef,sed '/^  OBS$$/$(comma)/^  END$$/d')
	@$(call view_case_fails,no_obstructions,^FAIL $(DESIGN).lef: no OBS on M1 )
	$(call view_case,sourced)
	$(call view_fault,sourced,$(DESIGN)_func.sdc,sed '$$a source /opt/signoff/sdc.tcl')
	@$(call view_case_fails,sourced,^FAIL $(DESIGN)_func.sdc: sources another file)
	$(call view_case,scan_enabled)
	$(call view_fault,scan_enabled,$(DESIGN)_func.sdc,sed 's/^set_case_analysis 0 \(.*scan_en\)/set_case_analysis 1 \1/')
	@$(call view_case_fails,scan_enabled,^FAIL $(DESIGN)_func.sdc: scan_en is not held at 0)
	$(call view_case,port_missing)
	$(call view_fault,port_missing,$(DESIGN)_slow.lib,sed 's/pin("upd_valid")/pin("upd_valid_renamed")/')
	@$(call view_case_fails,port_missing,^FAIL $(DESIGN)_slow.lib: lacks 1 ports)
	$(call view_case,model_missing)
	rm $(VIEW_SELFTEST)/model_missing/$(DESIGN)_fast.lib
	@$(call view_case_fails,model_missing,^FAIL $(DESIGN)_fast.lib: missing)
	@echo "check_views fails as it should"

# Withdrawn memory shape in the hand-off views
WITHDRAWN_VIEWS = $(foreach suffix,.gds .lef .v .pwr.v,$(HANDOFF_VIEWS)/$(DESIGN)$(suffix))
WITHDRAWN_SELFTEST := $(HANDOFF_WORK)/withdrawn

define withdrawn_gds
import sys
import klayout.db
layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell('$(DESIGN)')
macro = layout.create_cell('fakeram7_256x256')
macro.shapes(layout.layer(10, 0)).insert(klayout.db.Box(0, 0, 1000, 1000))
top.insert(klayout.db.CellInstArray(macro.cell_index(), klayout.db.Trans()))
layout.write(sys.argv[1])
endef
export withdrawn_gds

.PHONY: check-withdrawn-views check-withdrawn-views-selftest
check-withdrawn-views: $(WITHDRAWN_VIEWS)
	timeout $(HANDOFF_TIMEOUT) tclsh scripts/check_withdrawn.tcl $(WITHDRAWN_VIEWS)

# The check must fail on a GDS that holds a cell of the withdrawn macro and
# on a missing file.
check-withdrawn-views-selftest:
	mkdir -p $(WITHDRAWN_SELFTEST)
	timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) -c "$$withdrawn_gds" $(WITHDRAWN_SELFTEST)/withdrawn.gds
	@if timeout $(HANDOFF_TIMEOUT) tclsh scripts/check_withdrawn.tcl $(WITHDRAWN_SELFTEST)/withdrawn.gds \
	    > $(WITHDRAWN_SELFTEST)/check.log 2>&1; then \
	    cat $(WITHDRAWN_SELFTEST)/check.log; echo "check_withdrawn passed a GDS with the withdrawn macro"; exit 1; fi
	@grep -q "instances of fakeram7_256x256" $(WITHDRAWN_SELFTEST)/check.log || \
	    { cat $(WITHDRAWN_SELFTEST)/check.log; echo "check_withdrawn failed the GDS for another reason"; exit 1; }
	@if timeout $(HANDOFF_TIMEOUT) tclsh scripts/check_withdrawn.tcl $(WITHDRAWN_SELFTEST)/missing.gds \
	    >> $(WITHDRAWN_SELFTEST)/check.log 2>&1; then \
	    cat $(WITHDRAWN_SELFTEST)/check.log; echo "check_withdrawn passed a missing GDS"; exit 1; fi
	@grep -q "missing.gds: missing or unreadable" $(WITHDRAWN_SELFTEST)/check.log || \
	    { cat $(WITHDRAWN_SELFTEST)/check.log; echo "check_withdrawn failed the missing GDS for another reason"; exit 1; }
	@cat $(WITHDRAWN_SELFTEST)/check.log
	@echo "check_withdrawn fails on the views as it should"

# Layout picture
PICTURE_DATABASE ?= $(FINAL)/final.odb
PICTURES := $(BUILD20)/pictures

.PHONY: picture
picture: $(PICTURE_DATABASE)
	mkdir -p $(PICTURES)
	env $(LAYOUT_SETTINGS) PICTURE_DB=$(abspath $<) PICTURE_FILE=$(CURDIR)/$(PICTURES)/$(DESIGN)_layout.png \
	    timeout $(HANDOFF_TIMEOUT) $(OPENROAD_RUN) scripts/layout_picture.tcl > $(PICTURES)/layout_picture.log 2>&1 || \
	    { tail -20 $(PICTURES)/layout_picture.log; exit 1; }
	grep "^Picture" $(PICTURES)/layout_picture.log

HANDOFF_CHECKS := check-views check-views-selftest check-withdrawn-views check-withdrawn-views-selftest
