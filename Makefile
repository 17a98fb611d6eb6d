DESIGN = boaster_fmc
BUILD = build/$(DESIGN)
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include formal/model.mk
-include tb/bench.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place report picture placed-check check-fault early FORCE

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.def
report: $(BUILD)/report/timing.txt
picture: $(BUILD)/picture/place.png

# A stage is redone when the content of its inputs changes: each stage keeps
# a hash of its inputs, rewritten only when it differs.
define input_hash
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(1) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; fi
endef

FLOW_COMMON = flow/settings.tcl flow/load.tcl tools/tools.mk
NETLIST = $(BUILD)/synth/$(DESIGN).v
SDC = $(BUILD)/synth/$(DESIGN).sdc
PNR_ENV = NETLIST=$(NETLIST) SDC=$(SDC)

# synthesis
RTL = rtl/files.f $(shell cat rtl/files.f 2>/dev/null)
SYNTH_INPUTS = $(RTL) constraints/func.sdc constraints/common.sdc tools/synth.tcl tools/tools.mk

$(BUILD)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call input_hash,$(SYNTH_INPUTS))

$(NETLIST): $(BUILD)/synth/inputs.sha
	$(SYNTH_RUN) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

$(SDC): $(NETLIST)

# layout stages, each from the database of the one before
define stage
$(BUILD)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(call input_hash,$(2) flow/$(1).tcl $(FLOW_COMMON))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	$(PNR_ENV) RESULTS_DIR=$(BUILD)/$(1) INPUT_DB=$(firstword $(2)) \
	  $(PNR_RUN) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl > /dev/null || (tail -30 $(BUILD)/$(1)/$(1).log; exit 1)
endef

$(eval $(call stage,floorplan,$(NETLIST) $(SDC)))
$(eval $(call stage,scan,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call stage,tapcell,$(BUILD)/scan/scan.odb))
$(eval $(call stage,pdn,$(BUILD)/tapcell/tapcell.odb))
$(eval $(call stage,place,$(BUILD)/pdn/pdn.odb $(SDC)))

$(BUILD)/place/place.def: $(BUILD)/place/place.odb

$(BUILD)/report/inputs.sha: $(BUILD)/place/place.odb $(SDC) flow/report.tcl $(FLOW_COMMON) FORCE
	$(call input_hash,$(BUILD)/place/place.odb $(SDC) flow/report.tcl $(FLOW_COMMON))

$(BUILD)/report/timing.txt: $(BUILD)/report/inputs.sha
	$(PNR_ENV) REPORTS_DIR=$(BUILD)/report INPUT_DB=$(BUILD)/place/place.odb \
	  $(PNR_RUN) -log $(BUILD)/report/report.log flow/report.tcl > /dev/null || (tail -30 $(BUILD)/report/report.log; exit 1)
	@cat $(BUILD)/report/timing.txt $(BUILD)/report/cells.txt $(BUILD)/report/congestion.txt

$(BUILD)/picture/inputs.sha: $(BUILD)/place/place.def flow/picture.tcl flow/settings.tcl FORCE
	$(call input_hash,$(BUILD)/place/place.def flow/picture.tcl flow/settings.tcl)

$(BUILD)/picture/place.png: $(BUILD)/picture/inputs.sha
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/place/place.def IMAGE=$@ openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/picture/picture.log; exit 1)

# floorplan and scan targets of the placed design
placed-check: $(BUILD)/place/place.def
	DEF=$< SETTINGS=flow/settings.tcl openroad -no_splash -exit checks/placed.tcl

# the check must refuse a settings file with a signal layer above M7 and a
# placement with a tag SRAM turned upside down
check-fault: $(BUILD)/place/place.def
	! DEF=$< SETTINGS=tests/cases/settings_m8_signal.tcl openroad -no_splash -exit checks/placed.tcl > $(BUILD)/check_fault_layers.log 2>&1
	grep -q "FAIL routing layers" $(BUILD)/check_fault_layers.log
	! DEF=$< SETTINGS=flow/settings.tcl EDIT=tests/cases/tag_ram_r180.tcl openroad -no_splash -exit checks/placed.tcl > $(BUILD)/check_fault_orient.log 2>&1
	grep -q "FAIL macro orientation" $(BUILD)/check_fault_orient.log
	@echo "check-fault: both bad inputs were refused"

# sign-off's early checks of constraints and taps on the placed layout
early: $(BUILD)/place/place.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/early -j 8
