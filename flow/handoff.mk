.PHONY: handoff handoff-fault

# Views for chip integration, from the routed database and the final GDS.
# Logs and the check's reports stay beside the folder, not in it.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LAYOUT_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.lef .v _pg.v)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_TIMING_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(HANDOFF_SDCS)
PHY_VIEWS_DIR = views
PHY_VIEWS = d2d_phy_stub.v d2d_phy.lef $(foreach corner,$(HANDOFF_CORNERS),d2d_phy_$(corner).lib)
HANDOFF_COPIES = $(addprefix $(HANDOFF)/,$(DESIGN).gds $(DESIGN).odb $(DESIGN).def lane_timing.rst $(PHY_VIEWS))
HANDOFF_VIEWS = $(HANDOFF_COPIES) $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_TIMING_VIEWS)

handoff: $(HANDOFF_WORK)/checked

HANDOFF_INPUTS = $(ROUTED_DB) constraints/func.sdc constraints/shift.sdc constraints/common.sdc \
  flow/handoff.tcl flow/handoff_sdc.tcl flow/settings.tcl tools/tools.mk
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK) INPUT_DB=$(ROUTED_DB)

$(HANDOFF_WORK)/inputs.sha: $(HANDOFF_INPUTS) FORCE
	$(call input_hash,$(HANDOFF_INPUTS))

# routed database, layout and lane table as built
$(HANDOFF)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).def: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).odb: $(ROUTED_DB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lane_timing.rst: doc/lane_timing.rst
	@mkdir -p $(@D)
	cp $< $@

# The PHY's black-box views are written in views/ and handed over beside
# the block's own. PHY_VIEWS_DIR=FOLDER takes them from elsewhere.
$(addprefix $(HANDOFF)/,$(PHY_VIEWS)): $(HANDOFF)/%: $(PHY_VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(PHY_VIEWS_DIR)/,$(PHY_VIEWS)):
	@echo "handoff: the PHY view $@ is missing"; exit 1

# abstract and netlists
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_WORK)/inputs.sha
	$(HANDOFF_ENV) STEP=layout $(PNR_RUN) -log $(HANDOFF_WORK)/layout.log flow/handoff.tcl > /dev/null \
	  || (tail -30 $(HANDOFF_WORK)/layout.log; exit 1)

$(filter-out %.lef,$(HANDOFF_LAYOUT_VIEWS)): $(HANDOFF)/$(DESIGN).lef

# parasitics, constraints by mode and timing model, each corner in sessions
# of its own
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/inputs.sha
	$(HANDOFF_ENV) STEP=parasitics CORNER=$* $(PNR_RUN) -log $(HANDOFF_WORK)/parasitics_$*.log flow/handoff.tcl > /dev/null \
	  || (tail -30 $(HANDOFF_WORK)/parasitics_$*.log; exit 1)

# The budgets that count from the mean clock arrival are written in as
# numbers measured at the corner, and the header names the layout.
define handoff_sdc
$(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc: $(HANDOFF)/$(DESIGN)_$(2).spef $(HANDOFF_WORK)/inputs.sha
	commit=$$$$(git rev-parse --short=12 HEAD) || exit 1; \
	  git diff --quiet HEAD -- || commit="$$$$commit with local changes"; \
	  database=$$$$(sha256sum $(ROUTED_DB) | cut -c1-12) || exit 1; \
	  INPUT_DB=$(ROUTED_DB) CORNER=$(2) SPEF=$$< SDC=constraints/$(1).sdc COMMON_SDC=constraints/common.sdc OUT=$$@ \
	  LAYOUT="the routed layout $(ROUTED_DB) of commit $$$$commit (database sha256 $$$$database)" \
	  $(PNR_RUN) -log $(HANDOFF_WORK)/sdc_$(1)_$(2).log flow/handoff_sdc.tcl > /dev/null \
	  || (tail -30 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_func_%.sdc $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF_WORK)/inputs.sha
	$(HANDOFF_ENV) STEP=model CORNER=$* $(PNR_RUN) -log $(HANDOFF_WORK)/model_$*.log flow/handoff.tcl > /dev/null \
	  || (tail -30 $(HANDOFF_WORK)/model_$*.log; exit 1)

# One mode at one corner in two sessions, on the routed database handed
# over: the project's constraints, then the hand-off file $(3), which must
# time it alike. Figures and logs go to $(4).
handoff_constraints = \
  DB=$(HANDOFF)/$(DESIGN).odb SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef MODE=$(1) CORNER=$(2) \
    SDC=constraints/$(1).sdc ROLE=project FIGURES=$(4)/$(1)_$(2)_project.txt \
    $(PNR_RUN) -log $(4)/$(1)_$(2)_project.log checks/handoff_sdc.tcl > /dev/null \
  && DB=$(HANDOFF)/$(DESIGN).odb SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef MODE=$(1) CORNER=$(2) \
    SDC=$(3) ROLE=handoff PROJECT=$(4)/$(1)_$(2)_project.txt FIGURES=$(4)/$(1)_$(2)_handoff.txt \
    $(PNR_RUN) -log $(4)/$(1)_$(2)_handoff.log checks/handoff_sdc.tcl > /dev/null

# every view read back in fresh sessions, and each hand-off constraints
# file against the project's
HANDOFF_CHECKS = checks/handoff.tcl checks/handoff_sdc.tcl checks/handoff_gds.py \
  constraints/func.sdc constraints/shift.sdc constraints/common.sdc
HANDOFF_CHECK_ENV = VIEWS=$(HANDOFF) REPORTS=$(HANDOFF_WORK) CORNERS="$(HANDOFF_CORNERS)"
HANDOFF_CONSTRAINTS = $(HANDOFF_WORK)/constraints

$(HANDOFF_WORK)/check.sha: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) FORCE
	$(call input_hash,$(HANDOFF_VIEWS) $(HANDOFF_CHECKS))

$(HANDOFF_WORK)/checked: $(HANDOFF_WORK)/check.sha
	rm -f $@
	@status=0; \
	for part in timing layout database phy; do \
	  $(HANDOFF_CHECK_ENV) PART=$$part $(PNR_RUN) -log $(HANDOFF_WORK)/read_$$part.log checks/handoff.tcl > /dev/null; \
	  status=$$((status + $$?)); grep -E "^(PASS|FAIL|Error)" $(HANDOFF_WORK)/read_$$part.log; \
	done; \
	for file in $(HANDOFF)/*.sdc; do \
	  case " $(HANDOFF_SDCS) " in *" $$file "*) ;; *) echo "FAIL hand-off constraints: $$file is not one that the check reads"; status=1;; esac; \
	done; \
	mkdir -p $(HANDOFF_CONSTRAINTS); \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_constraints,$${mode},$${corner},$(HANDOFF)/$(DESIGN)_$${mode}_$${corner}.sdc,$(HANDOFF_CONSTRAINTS)); \
	    status=$$((status + $$?)); \
	    grep -hE "^(PASS|FAIL|Error)" $(HANDOFF_CONSTRAINTS)/$${mode}_$${corner}_project.log \
	      $(HANDOFF_CONSTRAINTS)/$${mode}_$${corner}_handoff.log; \
	  done; \
	done; \
	$(PYTHON_EXE) checks/handoff_gds.py $(HANDOFF)/$(DESIGN).gds $(FINAL_GDS) $(HANDOFF)/$(DESIGN).lef; \
	  status=$$((status + $$?)); \
	test $$status -eq 0
	touch $@

# Each case edits one view with a sed script of tests/cases and must be
# refused by one part of the check, for the reason that the script expects:
# an abstract that has lost a pin, an abstract wider than the GDS, a lane
# table of another database, a PHY abstract that has lost a pin, functional
# constraints that source the sign-off helper and functional constraints
# whose core budgets leave out the clock arrival.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault
HANDOFF_FAULTS = handoff_lef_lost_pin:$(DESIGN).lef:timing handoff_lef_wider:$(DESIGN).lef:gds \
  handoff_lane_table_other:lane_timing.rst:database handoff_phy_lost_pin:d2d_phy.lef:phy \
  handoff_sdc_sources_helper:$(DESIGN)_func_slow.sdc:constraints \
  handoff_sdc_no_arrival:$(DESIGN)_func_slow.sdc:constraints
handoff-fault: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_FAULT)
	@for case in $(HANDOFF_FAULTS); do \
	  fault=$${case%%:*}; rest=$${case#*:}; view=$${rest%%:*}; part=$${rest#*:}; \
	  folder=$(HANDOFF_FAULT)/$$fault; log=$(HANDOFF_FAULT)/$$fault.log; \
	  mkdir -p $$folder; \
	  for file in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF))/$$file $$folder/$$file; done; \
	  rm $$folder/$$view; \
	  sed -f tests/cases/$$fault.sed $(HANDOFF)/$$view > $$folder/$$view; \
	  if cmp -s $(HANDOFF)/$$view $$folder/$$view; then echo "$$fault: the case changed nothing"; exit 1; fi; \
	  if [ $$part = gds ]; then \
	    $(PYTHON_EXE) checks/handoff_gds.py $$folder/$(DESIGN).gds $(FINAL_GDS) $$folder/$(DESIGN).lef > $$log 2>&1; \
	  elif [ $$part = constraints ]; then \
	    stem=$${view#$(DESIGN)_}; stem=$${stem%.sdc}; mode=$${stem%_*}; corner=$${stem##*_}; \
	    log=$$folder/$${mode}_$${corner}_handoff.log; \
	    $(call handoff_constraints,$${mode},$${corner},$$folder/$$view,$$folder); \
	  else \
	    VIEWS=$$folder REPORTS=$(HANDOFF_FAULT) CORNERS="$(HANDOFF_CORNERS)" PART=$$part \
	      $(PNR_RUN) -log $$log checks/handoff.tcl > /dev/null; \
	  fi && { echo "$$fault: not refused"; exit 1; }; \
	  grep -q "$$(sed -n 's/^# expect: //p' tests/cases/$$fault.sed)" $$log \
	    || { echo "$$fault: refused for another reason"; grep -E "^(FAIL|Error)" $$log | head -5; exit 1; }; \
	  echo "$$fault: refused"; grep -E "^FAIL" $$log | head -3; \
	done

# Lane table of the clock check, one table for each lane and corner. The
# check writes its lane rows once every lane is measured, also where a
# measurement misses its limit, so that a miss shows in the document too.
.PHONY: lane-table
lane-table: doc/lane_timing.rst

LANE_CORNERS = slow typical fast
LANE_CSV = $(foreach corner,$(LANE_CORNERS),$(BUILD)/clocks/lanes_$(corner).csv)
LANE_INPUTS = $(ROUTED_DB) $(BACKEND_SDC) checks/clocks.tcl flow/settings.tcl tools/tools.mk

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
	  database=$$(sha256sum $(ROUTED_DB) | cut -c1-12) || exit 1; \
	  tclsh flow/lane_table.tcl $@ "the routed layout of commit $$commit (database sha256 $$database)" $(LANE_CSV)

# The clock check's typical corner. check-clocks in flow/backend.mk runs the
# slow and fast ones; this runs ahead of them.
.PHONY: check-clocks-typical check-fault-lanes
check-clocks: check-clocks-typical
check-clocks-typical: $(ROUTED_DB)
	$(CLOCK_CHECK) CORNER=typical $(PNR_RUN) checks/clocks.tcl > $(BUILD)/clocks-typical.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|Error)" $(BUILD)/clocks-typical.log; exit $$status

# The receive window verdicts must fail on a late data bit and on a late
# capture clock, and the check must fail where it cannot read a margin.
check-fault-clocks: check-fault-lanes
check-fault-lanes: $(ROUTED_DB)
	@for fault in clock_rx_late_data clock_rx_late_capture clock_rx_open_valid; do \
	  $(CLOCK_CHECK) PARASITICS=placement REPORTS=$(BUILD)/clocks-fault CORNER=slow EDIT=tests/cases/$$fault.tcl \
	    $(PNR_RUN) checks/clocks.tcl > $(BUILD)/$$fault.log 2>&1 && { echo "$$fault: not refused"; exit 1; }; \
	  grep -q "$$(sed -n 's/^# expect: //p' tests/cases/$$fault.tcl)" $(BUILD)/$$fault.log || { echo "$$fault: refused for another reason"; tail -5 $(BUILD)/$$fault.log; exit 1; }; \
	  echo "$$fault: refused"; \
	done
