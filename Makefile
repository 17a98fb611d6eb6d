DESIGN = boaster_fmc
BUILD = build/$(DESIGN)
# the routed database after the ECO stage, which every later step reads
ROUTED_DB = $(BUILD)/eco/eco.odb
FINAL_DEF = $(BUILD)/final/$(DESIGN).def
FINAL_GDS = $(BUILD)/final/$(DESIGN).gds
PLACED_DEF = $(BUILD)/place/place.def
SCAN_CHAINS = $(BUILD)/stitch/chains.txt
NUM_THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/equivalence.mk
include tools/scan_flush.mk
-include formal/model.mk
include checks/bench.mk
-include flow/backend.mk
-include flow/handoff.mk
-include flow/phy.mk
-include flow/figures.mk
include flow/release.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place report picture placed-check placed-check-final check-fault early FORCE
.PHONY: place-stage-check place-stage-fault equiv equiv-fault ci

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

FLOW_COMMON = flow/settings.tcl flow/load.tcl flow/spare_check.tcl tools/tools.mk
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
$(eval $(call stage,place,$(BUILD)/pdn/pdn.odb $(SDC) flow/spares.tcl flow/metal_bits.tcl))

$(BUILD)/place/place.def: $(BUILD)/place/place.odb

# feed points of the grid, for the [power] sources of the sign-off configuration
.PHONY: feed-points
feed-points: $(BUILD)/pdn/pdn.odb
	INPUT_DB=$< FEED_POINTS=$(BUILD)/pdn/feed_points.toml \
	  $(PNR_RUN) -log $(BUILD)/pdn/feed_points.log flow/feed_points.tcl > /dev/null || (tail -20 $(BUILD)/pdn/feed_points.log; exit 1)
	@cat $(BUILD)/pdn/feed_points.toml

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

# floorplan and scan targets of the placed design, and of the placement
# that the signed layout keeps
placed-check: $(BUILD)/place/place.def
	DEF=$< SETTINGS=flow/settings.tcl openroad -no_splash -exit checks/placed.tcl

placed-check-final: $(PLACED_DEF)
	DEF=$< SETTINGS=flow/settings.tcl openroad -no_splash -exit checks/placed.tcl

# metal revision pairs and bit nets, on the placed and on the final layout
.PHONY: metal-bits-check metal-bits-final metal-bits-fault
metal-bits-check: $(BUILD)/place/place.def
	DEF=$< SETTINGS=flow/settings.tcl openroad -no_splash -exit checks/metal_bits.tcl

metal-bits-final: $(FINAL_DEF)
	DEF=$< SETTINGS=flow/settings.tcl openroad -no_splash -exit checks/metal_bits.tcl

# the check must refuse two bits on one net and a pair pulled apart
metal-bits-fault: $(BUILD)/place/place.def
	! DEF=$< SETTINGS=flow/settings.tcl EDIT=tests/cases/metal_bit_shared.tcl openroad -no_splash -exit checks/metal_bits.tcl > $(BUILD)/metal_bit_shared.log 2>&1
	grep -q "FAIL metal bit 2 net" $(BUILD)/metal_bit_shared.log
	! DEF=$< SETTINGS=flow/settings.tcl EDIT=tests/cases/metal_pair_apart.tcl openroad -no_splash -exit checks/metal_bits.tcl > $(BUILD)/metal_pair_apart.log 2>&1
	grep -q "FAIL metal bit 1 pair" $(BUILD)/metal_pair_apart.log
	@echo "metal-bits-fault: both bad inputs were refused"

# the check must refuse a settings file with a signal layer above M7, a
# placement with a tag SRAM turned upside down, a spare island without one of
# its gates and a spare flop on the core clock
SPARE_FAULTS = spare_island_short spare_flop_clocked
check-fault: $(BUILD)/place/place.def
	! DEF=$< SETTINGS=tests/cases/settings_m8_signal.tcl openroad -no_splash -exit checks/placed.tcl > $(BUILD)/check_fault_layers.log 2>&1
	grep -q "FAIL routing layers" $(BUILD)/check_fault_layers.log
	! DEF=$< SETTINGS=flow/settings.tcl EDIT=tests/cases/tag_ram_r180.tcl openroad -no_splash -exit checks/placed.tcl > $(BUILD)/check_fault_orient.log 2>&1
	grep -q "FAIL macro orientation" $(BUILD)/check_fault_orient.log
	@for fault in $(SPARE_FAULTS); do \
	  if DEF=$< SETTINGS=flow/settings.tcl EDIT=tests/cases/$$fault.tcl openroad -no_splash -exit checks/placed.tcl > $(BUILD)/check_fault_$$fault.log 2>&1; then \
	    echo "check-fault: $$fault passed the check"; exit 1; \
	  fi; \
	  grep -q "^$$(sed -n 's/^# expect: //p' tests/cases/$$fault.tcl)" $(BUILD)/check_fault_$$fault.log \
	    || { echo "check-fault: $$fault failed for another reason"; grep "^FAIL" $(BUILD)/check_fault_$$fault.log; exit 1; }; \
	  echo "check-fault: $$fault refused"; \
	done
	@echo "check-fault: every bad input was refused"

# sign-off's early checks of constraints and taps on the placed layout
early: $(BUILD)/place/place.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/early -j 8

# constraints, endpoints, macros and supplies of the placed database
PLACE_STAGE_INPUTS = DB=$(BUILD)/place/place.odb SDC=$(SDC)
place-stage-check: $(BUILD)/place/place.odb
	@mkdir -p $(BUILD)/place_stage
	$(PLACE_STAGE_INPUTS) REPORTS=$(BUILD)/place_stage $(PNR_RUN) -log $(BUILD)/place_stage/check.log checks/place_stage.tcl > /dev/null \
	  || (grep -E "^(PASS|FAIL)" $(BUILD)/place_stage/check.log; exit 1)
	@grep -E "^(PASS|FAIL)" $(BUILD)/place_stage/check.log

# that check must refuse each bad case in tests/cases
PLACE_STAGE_FAULTS = EXTRA_SDC=tests/cases/sdc_unknown_reset.sdc:"FAIL constraints match" \
  EXTRA_SDC=tests/cases/sdc_open_output.sdc:"FAIL endpoints constrained" \
  EDIT=tests/cases/swap_ram_overlap.tcl:"FAIL macros apart" \
  EDIT=tests/cases/port_buffer_no_vdd.tcl:"FAIL supply pins" \
  EDIT=tests/cases/vdd_floating_strap.tcl:"FAIL grid VDD"
place-stage-fault: $(BUILD)/place/place.odb
	@mkdir -p $(BUILD)/place_stage_fault
	@for case in $(PLACE_STAGE_FAULTS); do \
	  setting=$${case%%:*}; expected=$${case#*:}; name=$$(basename $${setting#*=}); \
	  log=$(BUILD)/place_stage_fault/$${name%.*}.log; \
	  if env $$setting $(PLACE_STAGE_INPUTS) REPORTS=$(BUILD)/place_stage_fault $(PNR_RUN) -log $$log checks/place_stage.tcl > /dev/null; then \
	    echo "place-stage-fault: $$name passed the check"; exit 1; \
	  fi; \
	  grep -q "^$$expected" $$log || { echo "place-stage-fault: $$name failed, but not on $$expected"; exit 1; }; \
	  echo "place-stage-fault: $$name refused ($$expected)"; \
	done

# placed netlist against the RTL; the proof runs in the real folder
equiv: $(BUILD)/place/place.odb
	@mkdir -p $(BUILD)/equiv
	$(EQUIV_RUN) $(DESIGN) $(BUILD)/place/place.odb $(BUILD)/synth/stages $$(realpath $(BUILD)/equiv)

# the proof must find a port buffer swapped for an inverter (exit 1 alone)
equiv-fault: $(BUILD)/place/place.odb
	@mkdir -p $(BUILD)/equiv_fault
	EQUIV_EDIT=tests/cases/ft_out_inverted.tcl $(EQUIV_RUN) $(DESIGN) $(BUILD)/place/place.odb $(BUILD)/synth/stages \
	  $$(realpath $(BUILD)/equiv_fault) > $(BUILD)/equiv_fault.log 2>&1; status=$$?; tail -1 $(BUILD)/equiv_fault.log; \
	  test $$status -eq 1 || { echo "equiv-fault: exit $$status, not a difference"; exit 1; }

# every landing: sign-off of the sources, the flow through placement, its
# checks, equivalence and sign-off's early checks
FUNCTION_CHECKS = lock,design,bench,mutants,coverage
ci_step = @echo "ci: $(1)"; start=$$(date +%s); \
	$(2) || { echo "ci: $(1) failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"

ci:
	$(call ci_step,sources,signoff run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/function -j $(NUM_THREADS))
	$(call ci_step,placement,$(MAKE) --no-print-directory place)
	$(call ci_step,place-stage-check,$(MAKE) --no-print-directory place-stage-check)
	$(call ci_step,equiv,$(MAKE) --no-print-directory equiv)
	$(call ci_step,early,$(MAKE) --no-print-directory early)
	$(call ci_step,placed-check,$(MAKE) --no-print-directory placed-check)
	$(call ci_step,check-fault,$(MAKE) --no-print-directory check-fault)
	$(call ci_step,place-stage-fault,$(MAKE) --no-print-directory place-stage-fault)
	$(call ci_step,metal-bits-check,$(MAKE) --no-print-directory metal-bits-check)
	$(call ci_step,metal-bits-fault,$(MAKE) --no-print-directory metal-bits-fault)

# four-state runs of the testbench: no control output unknown after reset
.PHONY: reset-check reset-check-fault
reset-check:
	$(FOUR_STATE_RUN) $(BUILD)/reset_check

# on a copy of the RTL whose mesh_rsp_error keeps no reset, two runs that
# pass on the design must fail on that output
RESET_FAULT = $(BUILD)/reset_check_fault
reset-check-fault:
	rm -rf $(RESET_FAULT)
	mkdir -p $(RESET_FAULT)/rtl
	cp $(RTL) $(RESET_FAULT)/rtl/
	patch -s -d $(RESET_FAULT) -p1 < tests/cases/mesh_rsp_error_no_reset.patch
	FOUR_STATE_RUNS="apb reset_link" $(FOUR_STATE_RUN) $(RESET_FAULT)/runs $(RESET_FAULT) > $(RESET_FAULT)/check.log; \
	  status=$$?; cat $(RESET_FAULT)/check.log; test $$status -ne 0
	test $$(grep -c "^FAIL" $(RESET_FAULT)/check.log) -eq 2
	grep -q "mesh_rsp_error is unknown after reset" $(RESET_FAULT)/runs/apb.log
	grep -q "mesh_rsp_error is unknown after reset" $(RESET_FAULT)/runs/reset_link.log
	@echo "reset-check-fault: the lost reset of mesh_rsp_error was found"

# Whole sign-off from this checkout: the layout to GDS, the project's own
# checks and the sign-off command. Every part runs, and the target fails
# unless each check passes and the verdict is SIGNOFF PASS. SIGNOFF_FLAGS
# takes --record, which renews runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
OWN_CHECKS = reset-check corner-runs strict-count far-room-fault table-write-resend link-reset-skew scan-flush check-clocks placed-check-final \
  metal-bits-final handoff phy-check
.PHONY: signoff
# The PHY's views are rebuilt into the build folder, where sign-off compares
# them with the committed ones, and release 1.2's DEF is the frozen check's
# start. The own checks run beside the sign-off command, one at a time.
signoff: $(FINAL_GDS) $(NETLIST) $(PHY_BUILT) $(RELEASE_1_2_DEF)
	@signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1 & \
	status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/own-$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check, see $(BUILD)/own-$$check.log"; status=1; fi; \
	done; \
	wait; \
	grep -E "^(PASS|FAIL|OPEN|ERROR) " $(BUILD)/signoff.log; tail -1 $(BUILD)/signoff.log; \
	tail -1 $(BUILD)/signoff.log | grep -q "^SIGNOFF PASS" || status=1; \
	exit $$status

# on a copy of the RTL whose forwarded clocks are inverted, the lane edge
# assertion must fail a run that passes on the design
LANE_FAULT = $(BUILD)/lane_edges_fault
.PHONY: lane-edges-fault
lane-edges-fault:
	rm -rf $(LANE_FAULT)
	mkdir -p $(LANE_FAULT)/rtl
	cp $(RTL) $(LANE_FAULT)/rtl/
	patch -s -d $(LANE_FAULT) -p1 < tests/cases/fwd_clock_inverted.patch
	FOUR_STATE_RUNS="far" $(FOUR_STATE_RUN) $(LANE_FAULT)/runs $(LANE_FAULT) > $(LANE_FAULT)/check.log; \
	  status=$$?; cat $(LANE_FAULT)/check.log; test $$status -ne 0
	grep -q "d2d_tx0_fwd_clk rises at .* not at a rising edge of d2d_tx_clk" $(LANE_FAULT)/runs/far.log
	@echo "lane-edges-fault: the inverted forwarded clock was found"
