.PHONY: cts stitch tree-repair shift-hold route eco final final-picture check-clocks check-fault-clocks eco-fault spare-check-fault

cts: $(BUILD)/cts/cts.odb
stitch: $(BUILD)/stitch/stitch.odb
tree-repair: $(BUILD)/tree_repair/tree_repair.odb
shift-hold: $(BUILD)/shift_hold/shift_hold.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
final: $(BUILD)/final/$(DESIGN).gds
final-picture: $(BUILD)/picture/final.png

# This file is read ahead of the Makefile's own stage rules, so it names its
# inputs itself and hashes them in the same way.
BACKEND_SDC = $(BUILD)/synth/$(DESIGN).sdc
BACKEND_COMMON = flow/settings.tcl flow/load.tcl flow/corners.tcl flow/summary.tcl flow/spare_check.tcl tools/tools.mk

define backend_stage
$(BUILD)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(BACKEND_COMMON) FORCE
	$$(call input_hash,$(2) flow/$(1).tcl $(BACKEND_COMMON))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	$$(PNR_ENV) RESULTS_DIR=$(BUILD)/$(1) INPUT_DB=$(firstword $(2)) \
	  $$(PNR_RUN) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl > /dev/null || (tail -30 $(BUILD)/$(1)/$(1).log; exit 1)
endef

# clock trees, scan chains in the order of the trees, timing repair and
# routing, each from the database of the stage before
$(eval $(call backend_stage,cts,$(BUILD)/place/place.odb $(BACKEND_SDC)))
$(eval $(call backend_stage,stitch,$(BUILD)/cts/cts.odb $(BACKEND_SDC)))
$(eval $(call backend_stage,tree_repair,$(BUILD)/stitch/stitch.odb $(BACKEND_SDC)))
# shift-mode hold, in a session with the shift constraints alone
export SHIFT_SDC = constraints/shift.sdc
$(eval $(call backend_stage,shift_hold,$(BUILD)/tree_repair/tree_repair.odb $(SHIFT_SDC) constraints/common.sdc))
$(eval $(call backend_stage,route,$(BUILD)/shift_hold/shift_hold.odb $(BACKEND_SDC)))
# nets routed again on the routed database, for faults that the router cannot
# see; its query reads the V0 cuts of the kit's cells from their layouts
export CELL_V0 = $(BUILD)/cell_v0/cell_v0.tcl
$(eval $(call backend_stage,eco,$(BUILD)/route/route.odb $(BACKEND_SDC) $(CELL_V0)))

$(CELL_V0): flow/cell_v0.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/cell_v0.py $@ > $(@D)/cell_v0.log 2>&1 || (cat $(@D)/cell_v0.log; exit 1)

$(BUILD)/cts/cts.def: $(BUILD)/cts/cts.odb
$(BUILD)/stitch/stitch.def: $(BUILD)/stitch/stitch.odb
$(BUILD)/route/route.def: $(BUILD)/route/route.odb
$(BUILD)/eco/eco.def: $(BUILD)/eco/eco.odb

# final DEF and GDS; the SRAMs have no layout and stay empty cells
FINAL_INPUTS = $(BUILD)/eco/eco.def flow/gds.py
PYTHON_EXE ?= python3

$(BUILD)/final/inputs.sha: $(FINAL_INPUTS) FORCE
	$(call input_hash,$(FINAL_INPUTS))

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha
	cp $(BUILD)/eco/eco.def $(BUILD)/final/$(DESIGN).def
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final/$(DESIGN).def $@ > $(BUILD)/final/gds.log 2>&1 || (tail -20 $(BUILD)/final/gds.log; exit 1)

$(BUILD)/final/$(DESIGN).def: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/picture/final-inputs.sha: $(BUILD)/final/$(DESIGN).def flow/final_picture.tcl flow/settings.tcl FORCE
	$(call input_hash,$(BUILD)/final/$(DESIGN).def flow/final_picture.tcl flow/settings.tcl)

$(BUILD)/picture/final.png: $(BUILD)/picture/final-inputs.sha
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final/$(DESIGN).def IMAGE=$(BUILD)/picture/final-full.png openroad -no_splash -exit flow/final_picture.tcl \
	  > $(BUILD)/picture/final.log 2>&1 || (tail -20 $(BUILD)/picture/final.log; exit 1)
	convert $(BUILD)/picture/final-full.png -colors 64 PNG8:$@

# Clock measurements of the routed layout, one corner loaded at a time:
# core tree skew and insertion, receive lane spread, transmit bit-to-clock skew.
CLOCK_CHECK = DB=$(ROUTED_DB) SDC=$(BACKEND_SDC) PARASITICS=extract REPORTS=$(BUILD)/clocks

check-clocks: $(ROUTED_DB)
	$(CLOCK_CHECK) CORNER=slow $(PNR_RUN) checks/clocks.tcl > $(BUILD)/clocks-slow.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)" $(BUILD)/clocks-slow.log; \
	$(CLOCK_CHECK) CORNER=fast $(PNR_RUN) checks/clocks.tcl > $(BUILD)/clocks-fast.log 2>&1; status=$$((status + $$?)); grep -E "^(PASS|FAIL)" $(BUILD)/clocks-fast.log; \
	exit $$status

# Each measurement must fail on a layout that breaks it. The delay cells of a
# fault have no wires, so those runs take estimated parasitics.
check-fault-clocks: $(ROUTED_DB)
	@for fault in clock_core_late_leaf clock_rx_late_flop clock_tx_late_bit; do \
	  $(CLOCK_CHECK) PARASITICS=placement REPORTS=$(BUILD)/clocks-fault CORNER=slow EDIT=tests/cases/$$fault.tcl \
	    $(PNR_RUN) checks/clocks.tcl > $(BUILD)/$$fault.log 2>&1 && { echo "$$fault: not refused"; exit 1; }; \
	  grep -q "$$(sed -n 's/^# expect: //p' tests/cases/$$fault.tcl)" $(BUILD)/$$fault.log || { echo "$$fault: refused for another reason"; tail -5 $(BUILD)/$$fault.log; exit 1; }; \
	  echo "$$fault: refused"; \
	done

# The ECO's query must pass the routed database, catch the one M1 crossing
# that the fault case draws on it when run as a check alone, and the stage
# must mend that crossing. ECO_FAULT_DB and ECO_FAULT_SPARES take another
# routed database and the spares that a metal ECO used on it.
ECO_FAULT = tests/cases/eco_m1_over_v0.tcl
ECO_FAULT_DB ?= $(BUILD)/eco/eco.odb
ECO_FAULT_DIR ?= $(BUILD)/eco_fault
ECO_FAULT_SPARES ?=
ECO_FAULT_RUN = $(PNR_ENV) RESULTS_DIR=$(ECO_FAULT_DIR) INPUT_DB=$(ECO_FAULT_DB) SPARES_USED=$(ECO_FAULT_SPARES)

eco-fault: $(ECO_FAULT_DB) $(CELL_V0)
	@mkdir -p $(ECO_FAULT_DIR)
	@$(ECO_FAULT_RUN) ECO_CHECK=1 $(PNR_RUN) -log $(ECO_FAULT_DIR)/clean.log flow/eco.tcl > /dev/null \
	  || { echo "eco-fault: the routed database fails the check"; exit 1; }
	@$(ECO_FAULT_RUN) ECO_CHECK=1 EDIT=$(ECO_FAULT) $(PNR_RUN) -log $(ECO_FAULT_DIR)/check.log flow/eco.tcl > /dev/null \
	  && { echo "eco-fault: the crossing was not caught"; exit 1; }; \
	net=$$(sed -n 's/^eco fault: M1 wire on \([^ ]*\) .*/\1/p' $(ECO_FAULT_DIR)/check.log); \
	test -n "$$net" || { echo "eco-fault: the case drew no wire"; tail -5 $(ECO_FAULT_DIR)/check.log; exit 1; }; \
	caught=$$(grep -c "$$(sed -n 's/^# expect: //p' $(ECO_FAULT))" $(ECO_FAULT_DIR)/v0_crossings.txt); \
	test "$$caught" = 1 && grep -q "on $$net at" $(ECO_FAULT_DIR)/v0_crossings.txt \
	  || { echo "eco-fault: $$caught crossings listed, not the one on $$net"; exit 1; }; \
	echo "eco-fault: the crossing on $$net was caught"
	@$(ECO_FAULT_RUN) EDIT=$(ECO_FAULT) $(PNR_RUN) -log $(ECO_FAULT_DIR)/repair.log flow/eco.tcl > /dev/null \
	  || { echo "eco-fault: the stage failed on the crossing"; tail -5 $(ECO_FAULT_DIR)/repair.log; exit 1; }
	@grep -q "^eco: routing 1 nets again" $(ECO_FAULT_DIR)/repair.log && grep -q " 0 with no free edge$$" $(ECO_FAULT_DIR)/repair.log \
	  || { echo "eco-fault: the crossing was not mended"; exit 1; }
	@echo "eco-fault: the stage routed that net again and left no crossing"

# The stages' spare check must stop the ECO stage on a routed database whose
# spares the case has resized, removed and untied, and name each fault.
SPARE_FAULT = tests/cases/spare_broken.tcl
spare-check-fault: $(BUILD)/eco/eco.odb $(CELL_V0)
	@mkdir -p $(BUILD)/spare_fault
	@$(PNR_ENV) RESULTS_DIR=$(BUILD)/spare_fault INPUT_DB=$(BUILD)/eco/eco.odb EDIT=$(SPARE_FAULT) \
	  $(PNR_RUN) -log $(BUILD)/spare_fault/eco.log flow/eco.tcl > /dev/null \
	  && { echo "spare-check-fault: the stage passed"; exit 1; }; \
	sed -n 's/^# expect: //p' $(SPARE_FAULT) | while IFS= read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/spare_fault/eco.log || { echo "spare-check-fault: stopped, but without \"$$line\""; exit 1; }; \
	done
	@echo "spare-check-fault: the stage stopped on every broken spare"
