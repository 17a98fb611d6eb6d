.PHONY: handoff handoff-fault

# Views for chip integration, from the routed database and the final GDS.
# Logs and the check's reports stay beside the folder, not in it.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = slow fast
HANDOFF_LAYOUT_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.lef .v _pg.v _func.sdc _shift.sdc)
HANDOFF_TIMING_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN).gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_TIMING_VIEWS)

handoff: $(HANDOFF_WORK)/checked

HANDOFF_INPUTS = $(BUILD)/route/route.odb constraints/func.sdc constraints/shift.sdc constraints/common.sdc \
  flow/handoff.tcl flow/settings.tcl tools/tools.mk
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK) INPUT_DB=$(BUILD)/route/route.odb

$(HANDOFF_WORK)/inputs.sha: $(HANDOFF_INPUTS) FORCE
	$(call input_hash,$(HANDOFF_INPUTS))

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlists and constraints by mode
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_WORK)/inputs.sha
	$(HANDOFF_ENV) STEP=layout FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc COMMON_SDC=constraints/common.sdc \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/layout.log flow/handoff.tcl > /dev/null || (tail -30 $(HANDOFF_WORK)/layout.log; exit 1)

$(filter-out %.lef,$(HANDOFF_LAYOUT_VIEWS)): $(HANDOFF)/$(DESIGN).lef

# parasitics and timing model, each corner in a session of its own
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_WORK)/inputs.sha
	$(HANDOFF_ENV) STEP=timing CORNER=$* $(PNR_RUN) -log $(HANDOFF_WORK)/$*.log flow/handoff.tcl > /dev/null \
	  || (tail -30 $(HANDOFF_WORK)/$*.log; exit 1)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/$(DESIGN)_$(corner).spef: $(HANDOFF)/$(DESIGN)_$(corner).lib))

# every view read back in fresh sessions
HANDOFF_CHECKS = checks/handoff.tcl checks/handoff_gds.py
HANDOFF_DEF = $(BUILD)/final/$(DESIGN).def
HANDOFF_CHECK_ENV = VIEWS=$(HANDOFF) REPORTS=$(HANDOFF_WORK) DEF=$(HANDOFF_DEF)

$(HANDOFF_WORK)/check.sha: $(HANDOFF_VIEWS) $(HANDOFF_DEF) $(HANDOFF_CHECKS) FORCE
	$(call input_hash,$(HANDOFF_VIEWS) $(HANDOFF_DEF) $(HANDOFF_CHECKS))

$(HANDOFF_WORK)/checked: $(HANDOFF_WORK)/check.sha
	rm -f $@
	$(HANDOFF_CHECK_ENV) PART=timing $(PNR_RUN) -log $(HANDOFF_WORK)/read_timing.log checks/handoff.tcl > /dev/null; \
	  status=$$?; grep -E "^(PASS|FAIL|Error)" $(HANDOFF_WORK)/read_timing.log; \
	$(HANDOFF_CHECK_ENV) PART=layout $(PNR_RUN) -log $(HANDOFF_WORK)/read_layout.log checks/handoff.tcl > /dev/null; \
	  status=$$((status + $$?)); grep -E "^(PASS|FAIL|Error)" $(HANDOFF_WORK)/read_layout.log; \
	$(PYTHON_EXE) checks/handoff_gds.py $(HANDOFF)/$(DESIGN).gds $(BUILD)/final/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef; \
	  status=$$((status + $$?)); \
	test $$status -eq 0
	touch $@

# The check must refuse an abstract that has lost a pin, and the GDS check
# one whose outline differs from the layout's.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault
handoff-fault: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_FAULT)
	@for fault in handoff_lef_lost_pin handoff_lef_wider; do \
	  mkdir -p $(HANDOFF_FAULT)/$$fault; \
	  for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_FAULT)/$$fault/$$view; done; \
	  rm $(HANDOFF_FAULT)/$$fault/$(DESIGN).lef; \
	  sed -f tests/cases/$$fault.sed $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_FAULT)/$$fault/$(DESIGN).lef; \
	done
	@log=$(HANDOFF_FAULT)/handoff_lef_lost_pin.log; \
	  VIEWS=$(HANDOFF_FAULT)/handoff_lef_lost_pin REPORTS=$(HANDOFF_FAULT) PART=timing \
	  $(PNR_RUN) -log $$log checks/handoff.tcl > /dev/null && { echo "handoff_lef_lost_pin: not refused"; exit 1; }; \
	  grep -q "$$(sed -n 's/^# expect: //p' tests/cases/handoff_lef_lost_pin.sed)" $$log \
	    || { echo "handoff_lef_lost_pin: refused for another reason"; grep -E "^(FAIL|Error)" $$log; exit 1; }; \
	  echo "handoff_lef_lost_pin: refused"
	@log=$(HANDOFF_FAULT)/handoff_lef_wider.log; \
	  $(PYTHON_EXE) checks/handoff_gds.py $(HANDOFF)/$(DESIGN).gds $(BUILD)/final/$(DESIGN).gds \
	    $(HANDOFF_FAULT)/handoff_lef_wider/$(DESIGN).lef > $$log 2>&1 && { echo "handoff_lef_wider: not refused"; exit 1; }; \
	  grep -q "$$(sed -n 's/^# expect: //p' tests/cases/handoff_lef_wider.sed)" $$log \
	    || { echo "handoff_lef_wider: refused for another reason"; tail -5 $$log; exit 1; }; \
	  echo "handoff_lef_wider: refused"

# Lane table of the clock check, one table for each lane and corner. The
# check writes its lane rows once every lane is measured, also where a
# measurement misses its limit, so that a miss shows in the document too.
.PHONY: lane-table
lane-table: doc/lane_timing.rst

LANE_CORNERS = slow typical fast
LANE_CSV = $(foreach corner,$(LANE_CORNERS),$(BUILD)/clocks/lanes_$(corner).csv)
LANE_INPUTS = $(BUILD)/route/route.odb $(BACKEND_SDC) checks/clocks.tcl flow/settings.tcl tools/tools.mk

$(BUILD)/clocks/inputs.sha: $(LANE_INPUTS) FORCE
	$(call input_hash,$(LANE_INPUTS))

$(BUILD)/clocks/lanes_%.csv: $(BUILD)/clocks/inputs.sha
	$(CLOCK_CHECK) CORNER=$* $(PNR_RUN) checks/clocks.tcl > $(BUILD)/clocks-$*.log 2>&1; \
	  grep -E "^(PASS|FAIL|Error)" $(BUILD)/clocks-$*.log; test -s $@

# the table names the database that it measured, which the hand-off check
# holds to the database handed over
doc/lane_timing.rst: $(LANE_CSV) flow/lane_table.tcl
	commit=$$(git rev-parse --short=12 HEAD) || exit 1; \
	  git diff --quiet HEAD -- || commit="$$commit with local changes"; \
	  database=$$(sha256sum $(BUILD)/route/route.odb | cut -c1-12) || exit 1; \
	  tclsh flow/lane_table.tcl $@ "the routed layout of commit $$commit (database sha256 $$database)" $(LANE_CSV)

# The clock check's typical corner. check-clocks in flow/backend.mk runs the
# slow and fast ones; this runs ahead of them.
.PHONY: check-clocks-typical check-fault-lanes
check-clocks: check-clocks-typical
check-clocks-typical: $(BUILD)/route/route.odb
	$(CLOCK_CHECK) CORNER=typical $(PNR_RUN) checks/clocks.tcl > $(BUILD)/clocks-typical.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|Error)" $(BUILD)/clocks-typical.log; exit $$status

# The receive window verdicts must fail on a late data bit and on a late
# capture clock, and the check must fail where it cannot read a margin.
check-fault-clocks: check-fault-lanes
check-fault-lanes: $(BUILD)/route/route.odb
	@for fault in clock_rx_late_data clock_rx_late_capture clock_rx_open_valid; do \
	  $(CLOCK_CHECK) PARASITICS=placement REPORTS=$(BUILD)/clocks-fault CORNER=slow EDIT=tests/cases/$$fault.tcl \
	    $(PNR_RUN) checks/clocks.tcl > $(BUILD)/$$fault.log 2>&1 && { echo "$$fault: not refused"; exit 1; }; \
	  grep -q "$$(sed -n 's/^# expect: //p' tests/cases/$$fault.tcl)" $(BUILD)/$$fault.log || { echo "$$fault: refused for another reason"; tail -5 $(BUILD)/$$fault.log; exit 1; }; \
	  echo "$$fault: refused"; \
	done
