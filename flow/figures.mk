.PHONY: handoff-figures handoff-figures-fault

# Power by group at the workload and the hold buffers by class, for the
# integration notes. They read the routed database with the parasitics and
# the workload activity of a sign-off run on its final DEF, so sign-off runs
# first, and the power step fails on a sign-off report of another layout.
FIGURES = $(BUILD)/figures
FIGURES_SIGNOFF = $(BUILD)/signoff
FIGURES_ACTIVITY = $(FIGURES_SIGNOFF)/activity/activity.tcl
FIGURES_REPORT = $(FIGURES_SIGNOFF)/report.json
FIGURES_SPEF_typical = $(FIGURES_SIGNOFF)/parasitics/TT.spef
FIGURES_SPEF_slow = $(FIGURES_SIGNOFF)/parasitics/SS.spef
FIGURES_SPEF_fast = $(FIGURES_SIGNOFF)/parasitics/FF.spef

# power at corner $(1) with activity $(2) and sign-off report $(3) into
# folder $(4), from the parasitics $(5) if given
figures_power = \
  CORNER=$(1) ACTIVITY=$(2) SIGNOFF_REPORT=$(3) FIGURES=$(4)/power_$(1).txt \
    INPUT_DB=$(ROUTED_DB) SPEF=$(or $(5),$(if $(filter typical,$(1)),$(FIGURES_SPEF_typical),$(FIGURES_SPEF_slow))) \
    SIGNOFF_CONFIG="signoff/$(DESIGN).toml signoff/$(DESIGN).limits.toml" \
    LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SHA=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1) \
    $(PNR_RUN) -log $(4)/power_$(1).log flow/power_groups.tcl > /dev/null

handoff-figures: $(ROUTED_DB) $(FINAL_DEF)
	@mkdir -p $(FIGURES)
	@$(call figures_power,typical,$(FIGURES_ACTIVITY),$(FIGURES_REPORT),$(FIGURES)) \
	  || { grep "^FAIL\|^Error" $(FIGURES)/power_typical.log; exit 1; }
	@$(call figures_power,slow,$(FIGURES_ACTIVITY),$(FIGURES_REPORT),$(FIGURES)) \
	  || { grep "^FAIL\|^Error" $(FIGURES)/power_slow.log; exit 1; }
	@for mode in func shift; do \
	  MODE=$$mode PATHS=$(FIGURES)/hold_paths_$$mode.tsv INPUT_DB=$(ROUTED_DB) \
	    SPEF_SLOW=$(FIGURES_SPEF_slow) SPEF_FAST=$(FIGURES_SPEF_fast) \
	    $(PNR_RUN) -log $(FIGURES)/hold_$$mode.log flow/hold_buffers.tcl > /dev/null \
	    || { grep "^FAIL\|^Error" $(FIGURES)/hold_$$mode.log; exit 1; }; \
	  grep "^PASS" $(FIGURES)/hold_$$mode.log; \
	done
	@tclsh flow/hold_classes.tcl $(FIGURES)/hold_classes.txt $(FIGURES)/hold_paths_func.tsv $(FIGURES)/hold_paths_shift.tsv
	@cat $(FIGURES)/power_typical.txt $(FIGURES)/power_slow.txt $(FIGURES)/hold_classes.txt

# Each case must be refused for its own reason: a missing activity file, an
# activity whose pin names are not the layout's, a sign-off report without
# its power figure, one of another layout, parasitics that lack loaded nets
# and a hold path table cut short.
FIGURES_FAULT = $(BUILD)/figures_fault
handoff-figures-fault: handoff-figures
	@rm -rf $(FIGURES_FAULT)
	@mkdir -p $(FIGURES_FAULT)
	@$(call figures_power,typical,$(FIGURES_FAULT)/missing.tcl,$(FIGURES_REPORT),$(FIGURES_FAULT)) \
	  && { echo "power_activity_missing: not refused"; exit 1; }; \
	grep -q "^FAIL power figures: the activity file .* is missing" $(FIGURES_FAULT)/power_typical.log \
	  || { echo "power_activity_missing: refused for another reason"; grep "^FAIL\|^Error" $(FIGURES_FAULT)/power_typical.log; exit 1; }; \
	echo "power_activity_missing: refused"; grep "^FAIL" $(FIGURES_FAULT)/power_typical.log
	@for case in power_activity_renamed:$(FIGURES_ACTIVITY) power_report_no_total:$(FIGURES_REPORT) \
	    power_report_other_layout:$(FIGURES_REPORT) power_spef_cut:$(FIGURES_SPEF_typical) \
	    hold_paths_cut:$(FIGURES)/hold_paths_shift.tsv; do \
	  fault=$${case%%:*}; input=$${case#*:}; folder=$(FIGURES_FAULT)/$$fault; log=$$folder/check.log; \
	  mkdir -p $$folder; \
	  sed -f tests/cases/$$fault.sed $$input > $$folder/$$(basename $$input); \
	  if cmp -s $$input $$folder/$$(basename $$input); then echo "$$fault: the case changed nothing"; exit 1; fi; \
	  case $$fault in \
	    power_activity_*) $(call figures_power,typical,$$folder/$$(basename $$input),$(FIGURES_REPORT),$$folder) \
	      && { echo "$$fault: not refused"; exit 1; }; log=$$folder/power_typical.log;; \
	    power_report_*) $(call figures_power,typical,$(FIGURES_ACTIVITY),$$folder/$$(basename $$input),$$folder) \
	      && { echo "$$fault: not refused"; exit 1; }; log=$$folder/power_typical.log;; \
	    power_spef_*) $(call figures_power,typical,$(FIGURES_ACTIVITY),$(FIGURES_REPORT),$$folder,$$folder/$$(basename $$input)) \
	      && { echo "$$fault: not refused"; exit 1; }; log=$$folder/power_typical.log;; \
	    hold_*) tclsh flow/hold_classes.tcl $$folder/hold_classes.txt $(FIGURES)/hold_paths_func.tsv $$folder/$$(basename $$input) \
	      > $$log && { echo "$$fault: not refused"; exit 1; };; \
	  esac; \
	  grep -q "$$(sed -n 's/^# expect: //p' tests/cases/$$fault.sed)" $$log \
	    || { echo "$$fault: refused for another reason"; grep "^FAIL\|^Error" $$log | head -3; exit 1; }; \
	  echo "$$fault: refused"; grep "^FAIL" $$log | head -1; \
	done
